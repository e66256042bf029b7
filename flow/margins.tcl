# Setup margins by stage, in ns
#
# How far each stage's predicted setup slack may exceed the extracted slack
# after routing, on the 1,000 worst endpoints. The reason for each figure is
# in doc/floorplan.rst, section "Stage margins".

set setup_margin(place) 1.15
set setup_margin(cts) 1.30
set setup_margin(grt) 0.37
