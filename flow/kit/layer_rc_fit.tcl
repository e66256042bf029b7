# Factors on the kit table of flow/kit/layer_rc.tcl
# Capacitance: on each layer, the factor at which the error of release-8
# (fit of release-1) and of trial10 (fit written by scripts/correlate_rc.tcl
# on release-8) crosses zero, by linear interpolation; met1 and met3 moved
# against their factors and take the mean of the two. Resistance: the
# geometric mean of the two fits. See runs/closure.rst.
set fit_capacitance { met1 0.8695 met2 1.3384 met3 0.8252 met4 0.7324 }
set fit_resistance { met1 1.0516 met2 1.8654 met3 1.0350 met4 1.1824 }
