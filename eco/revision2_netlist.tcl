# ============================================================================
# revision2_netlist.tcl : revision 2 connections, written by revision2_patch.py
# ============================================================================

# Generated from the kit-update ECO's final netlist and DEF; each entry is
# instance, pin, new net and the net that the pin leaves.
set a1_edits {
  {spare_45_nand2_0 A _009832_ spare_45_low}
  {spare_45_nand2_0 B _032568_ spare_45_low}
  {spare_45_nand2_0 Y eco_rev2_not_word2_decode -}
  {spare_45_inverter_0 A _018898_ spare_45_low}
  {spare_45_inverter_0 Y eco_rev2_not_register_write -}
  {spare_45_nor2_0 A eco_rev2_not_register_write spare_45_low}
  {spare_45_nor2_0 B eco_rev2_not_word2_decode spare_45_low}
  {spare_45_nor2_0 Y eco_rev2_control_write -}
  {spare_45_nor2_1 A eco_rev2_control_write spare_45_low}
  {spare_45_nor2_1 B spare_45_flop_0_scan_QN spare_45_low}
  {spare_45_nor2_1 Y eco_rev2_drop_held -}
  {spare_45_aoi21_0 A1 eco_rev2_control_write spare_45_low}
  {spare_45_aoi21_0 A2 _016890_ spare_45_low}
  {spare_45_aoi21_0 B eco_rev2_drop_held spare_45_low}
  {spare_45_aoi21_0 Y eco_rev2_not_drop_next -}
  {spare_44_nor2_1 A net5374 spare_44_low}
  {spare_44_nor2_1 B eco_rev2_not_drop_next spare_44_low}
  {spare_44_nor2_1 Y eco_rev2_drop_next -}
  {spare_45_flop_0 D eco_rev2_drop_next spare_45_low}
  {spare_45_nand2_1 A net995 spare_45_low}
  {spare_45_nand2_1 B _018897_ spare_45_low}
  {spare_45_nand2_1 Y eco_rev2_not_config_read -}
  {spare_46_nor2_0 A eco_rev2_not_config_read spare_46_low}
  {spare_46_nor2_0 B eco_rev2_not_word2_decode spare_46_low}
  {spare_46_nor2_0 Y eco_rev2_control_read -}
  {spare_45_inverter_1 A eco_rev2_control_read spare_45_low}
  {spare_45_inverter_1 Y eco_rev2_not_control_read -}
  {spare_46_nor2_1 A _033868_ spare_46_low}
  {spare_46_nor2_1 B _034399_ spare_46_low}
  {spare_46_nor2_1 Y eco_rev2_not_read1 -}
  {spare_45_oai21_0 A1 spare_45_flop_0_scan_QN spare_45_low}
  {spare_45_oai21_0 A2 eco_rev2_not_control_read spare_45_low}
  {spare_45_oai21_0 B eco_rev2_not_read1 spare_45_low}
  {spare_45_oai21_0 Y eco_rev2_read1 -}
  {_067331_ A2 eco_rev2_read1 _033868_}
  {_067331_ A3 eco_rev2_read1 _033868_}
  {spare_46_inverter_0 A _034399_ spare_46_low}
  {spare_46_inverter_0 Y eco_rev2_not_select_id -}
  {spare_45_aoi22_0 A1 _033715_ spare_45_low}
  {spare_45_aoi22_0 A2 net2459 spare_45_low}
  {spare_45_aoi22_0 B1 _033837_ spare_45_low}
  {spare_45_aoi22_0 B2 eco_rev2_not_select_id spare_45_low}
  {spare_45_aoi22_0 Y eco_rev2_not_read0_next -}
  {spare_44_inverter_1 A eco_rev2_not_read0_next spare_44_low}
  {spare_44_inverter_1 Y eco_rev2_read0_next -}
  {u_core_regs.bus_read_data[0]$_DFFE_PP_ D eco_rev2_read0_next _033838_}
  {spare_41_inverter_1 A spare_45_flop_0_scan_QN spare_41_low}
  {spare_41_inverter_1 Y eco_rev2_drop_repeated_0 -}
  {spare_19_inverter_1 A eco_rev2_drop_repeated_0 spare_19_low}
  {spare_19_inverter_1 Y eco_rev2_drop_repeated_1 -}
  {spare_21_inverter_0 A eco_rev2_drop_repeated_1 spare_21_low}
  {spare_21_inverter_0 Y eco_rev2_drop_at_rewriter -}
  {spare_21_aoi21_0 A1 _022702_ spare_21_low}
  {spare_21_aoi21_0 A2 eco_rev2_drop_at_rewriter spare_21_low}
  {spare_21_aoi21_0 B _022743_ spare_21_low}
  {spare_21_aoi21_0 Y eco_rev2_not_starting_discard -}
  {spare_21_inverter_1 A eco_rev2_not_starting_discard spare_21_low}
  {spare_21_inverter_1 Y eco_rev2_starting_discard -}
  {_056352_ A2 eco_rev2_starting_discard _022743_}
  {_056352_ A3 eco_rev2_starting_discard _022743_}
}
