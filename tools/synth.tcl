# gatesyn script: lodos_fex from rtl/files.f to a flat gate netlist
#   gatesyn tools/synth.tcl OUT_DIR FILE_LIST [NAME=VALUE ..]
# A NAME=VALUE word overrides a top-level parameter for this run only.

lassign $argv out_dir file_list
set overrides [lrange $argv 2 end]
if {$out_dir eq "" || $file_list eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST \[NAME=VALUE ..\]"
}
file mkdir $out_dir

# The flow platform's views of the IHP kit, as layout and sign-off read them,
# but the SRAMs' Liberty of the kit itself (see flow/settings.tcl).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SRAM_CELLS)] && $::env(SRAM_CELLS) ne ""} {
  set macros $::env(SRAM_CELLS)
}

set_thread_count 8

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_libs/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Scan flops, latches, delay cells and the clock gates stay out of mapping.
# The RTL instantiates its clock gates and the scan step swaps flops later.
set_dont_use {
  sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dl*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
}

# registers as written, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n apb_presetn}

# sources
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_channel

set parameters {}
foreach word $overrides {
  lappend parameters -parameter $word
}
read_rtl -top lodos_fex {*}$parameters $sources

# constraints: the flow SDC with scan_en and scan_mode left free, and the
# crossings. A release with constraints of its own lists them in
# SYNTH_SDC_FILES.
if {[info exists ::env(SYNTH_SDC_FILES)] && $::env(SYNTH_SDC_FILES) ne ""} {
  foreach sdc $::env(SYNTH_SDC_FILES) {
    read_sdc -read_dir /opt/signoff $sdc
  }
} else {
  read_sdc -read_dir /opt/signoff constraints/flow.sdc
  read_sdc constraints/crossings.sdc
}

# A net that a constraint names keeps its name. The stall is combinational,
# and the broadcast report finds it by name, so it gets a load of nothing. A
# release whose stall has copies names them all in STALL_NETS.
set stall_nets stall
if {[info exists ::env(STALL_NETS)] && $::env(STALL_NETS) ne ""} {
  set stall_nets $::env(STALL_NETS)
}
foreach net $stall_nets {
  set_load 0 [get_nets $net]
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/lodos_fex.v
