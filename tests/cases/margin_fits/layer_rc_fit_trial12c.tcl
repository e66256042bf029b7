# Factors on the kit table of flow/kit/layer_rc.tcl
# Capacitance: the fit that scripts/correlate_rc.tcl wrote on trial11's
# routed layout, that is the factors that zero each layer's error on that
# layout (one step of fixed-point iteration from trial11's interpolated fit).
# Resistance: the mean of the fits written on trial10 and trial11. On its own
# layout (trial12c) this fit gives a worst layer error of -4.2%; the mean of
# the two fits (trial12a) and a secant estimate of the fixed point (trial12b)
# missed. See runs/closure.rst.
set fit_capacitance { met1 0.8471 met2 1.2102 met3 0.8570 met4 0.8013 }
set fit_resistance { met1 0.9708 met2 1.7144 met3 1.1136 met4 1.2220 }
