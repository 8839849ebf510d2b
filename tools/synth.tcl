# ============================================================================
# synth.tcl : gatesyn script, RTL to slow-corner gates
# ============================================================================

set design $::env(DESIGN)
set out    $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Flops without a scan twin are barred so that every register can become an SDFH cell after the
# floorplan. SDF cells wait for that swap, and only the ICGx1 in RVT gates clocks.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
# The first library sets the units (ps), so the macros' views, in ns, come last.
read_liberty -dont_use $barred {*}$::env(CELL_LIBS) {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# A grade may bring a threshold plan of its own (SYNTH_VT_PLAN); release 1.3 mixes every flavour.
if {[info exists ::env(SYNTH_VT_PLAN)] && $::env(SYNTH_VT_PLAN) ne ""} {
    source $::env(SYNTH_VT_PLAN)
}

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Registers stay as written, so that the two lanes never share a flop and every flop keeps its name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy l1d_lane l1d_delay l1d_compare l1d_cfg l1d_two_rail l1d_pattern_counter
# Gates are inferred only for enables shared by 16 bits or more. Smaller sets would each add a branch
# to the clock tree for little saving.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out/stages

report_results
report_cell_usage
write_netlist -flat -paths $out/$design.v

# guidance for the equivalence check: the stages and the clock gates that synthesis added
write_hints $out/hints
