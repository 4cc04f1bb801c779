# After global placement: logic back to the bands, datapath slices in stripes, repeaters for the
# bank-row crossings, then the top's scan chains by location. The channel rows stay parked until
# legalization.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/channels.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/crossings.tcl

# Global placement stops at a few percent of overflow, so some logic still sits over the
# channels and the banks.
evict_logic_between_bands
remove_buffers_between_bands
remove_bank_net_buffers

source $::env(L2C_ROOT)/flow/l2c_slice/stripes.tcl
spread_datapath_slices north 6.0 4.0
spread_datapath_slices south 6.0 4.0

buffer_bank_crossings BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L 16 40.0 18 1.4 6

source $::env(L2C_ROOT)/flow/lib/scan_stitch.tcl
source $::env(L2C_ROOT)/flow/l2c_slice/scan_list.tcl

# scan_in and scan_out 32 to 39 are the top's. Ports 0 to 31 reach the banks' chains in the RTL.
set scan_inputs {}
set scan_outputs {}
for {set port 32} {$port < 40} {incr port} {
  lappend scan_inputs "scan_in\[$port\]"
  lappend scan_outputs "scan_out\[$port\]"
}
# The scan pins are on the south edge, so each chain starts and ends in the south band.
stitch_scan_chains $scan_inputs $scan_outputs BUFx4_ASAP7_75t_L 2.7 south

# The RTL ties the top's scan outputs low, and those tie cells now drive nothing.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

check_scan_chains $scan_inputs $scan_outputs $::env(RESULTS_DIR)/3_3_scan_chains.txt
write_scan_chains $::env(RESULTS_DIR)/3_3_slice_chains.txt 40
