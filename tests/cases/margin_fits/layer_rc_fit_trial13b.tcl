# Factors on the kit table of flow/kit/layer_rc.tcl
# The fit that scripts/correlate_rc.tcl wrote on trial13b's routed layout,
# the factors that zero each layer's error there. On its own layout
# (trial14a) it gives a worst layer error of -1.8%. See runs/closure.rst.
set fit_capacitance { met1 0.8386 met2 1.2789 met3 0.8728 met4 0.8149 }
set fit_resistance { met1 1.0488 met2 1.7375 met3 1.0710 met4 1.2601 }
