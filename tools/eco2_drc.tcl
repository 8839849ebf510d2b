# ============================================================================
# eco2_drc.tcl : rule and wiring check of the spliced DEF
# ============================================================================

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DRC_DEF)
drt::check_drc -output_file $::env(DRC_REPORT)
check_wiring
