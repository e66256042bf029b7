# Factors on the kit table of flow/kit/layer_rc.tcl
# The fit that scripts/correlate_rc.tcl wrote on trial tb2's routed layout, a
# layout of the two-cell netlist of commit 932abe9. With placement's repair
# margins it gives a worst layer error of +4.0% on its own layout (trial tg).
# See runs/closure.rst.
set fit_capacitance { met1 0.8315 met2 1.2865 met3 0.8903 met4 0.8116 }
set fit_resistance { met1 1.1216 met2 1.7880 met3 1.1218 met4 1.2636 }
