# ============================================================================
# synth_vt_937.tcl : threshold plan of the 937.5 MHz grade, sourced by synth.tcl
# ============================================================================
# Combinational logic maps to LVT. Flops and the clock gate stay RVT, as in release 1.3, so that shift and
# hold paths keep their clock-to-Q; their scan twins are RVT too, since the swap keeps the flavour. SLVT is
# left to the layout: the three ready-input cones and repair on the worst paths.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL DFF*_ASAP7_75t_L}
unset_dont_use {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R ICGx1_ASAP7_75t_R
                TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
