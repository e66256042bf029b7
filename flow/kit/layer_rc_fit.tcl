# Factors on the kit table of flow/kit/layer_rc.tcl
# The fit that scripts/correlate_rc.tcl wrote on trial ta's routed layout, the
# first layout of the two-cell netlist of commit 932abe9. On its own layout
# (trial td) it gives a worst layer error of +4.9%, and +3.2% on trial te, the
# flow with placement's repair margins. See runs/closure.rst.
set fit_capacitance { met1 0.7434 met2 1.3526 met3 0.9147 met4 0.8007 }
set fit_resistance { met1 1.1388 met2 1.8293 met3 1.0960 met4 1.1761 }
