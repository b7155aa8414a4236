# ============================================================================
# revision2_netlist.tcl : revision 2 connections, written by revision2_patch.py
# ============================================================================

# Generated from the kit-update ECO's final netlist and DEF; each entry is
# instance, pin, new net and the net that the pin leaves.
set a1_edits {
  {spare_45_nand2_0 A net966 spare_45_low}
  {spare_45_nand2_0 B _034429_ spare_45_low}
  {spare_45_nand2_0 Y eco_rev2_not_word2_decode -}
  {spare_45_inverter_0 A _018938_ spare_45_low}
  {spare_45_inverter_0 Y eco_rev2_not_register_write -}
  {spare_45_nor2_0 A eco_rev2_not_register_write spare_45_low}
  {spare_45_nor2_0 B eco_rev2_not_word2_decode spare_45_low}
  {spare_45_nor2_0 Y eco_rev2_control_write -}
  {spare_45_nor2_1 A eco_rev2_control_write spare_45_low}
  {spare_45_nor2_1 B spare_45_flop_1_scan_QN spare_45_low}
  {spare_45_nor2_1 Y eco_rev2_drop_held -}
  {spare_45_aoi21_0 A1 eco_rev2_control_write spare_45_low}
  {spare_45_aoi21_0 A2 _017868_ spare_45_low}
  {spare_45_aoi21_0 B eco_rev2_drop_held spare_45_low}
  {spare_45_aoi21_0 Y eco_rev2_not_drop_next -}
  {spare_46_nor2_1 A net4429 spare_46_low}
  {spare_46_nor2_1 B eco_rev2_not_drop_next spare_46_low}
  {spare_46_nor2_1 Y eco_rev2_drop_next -}
  {spare_45_flop_1 D eco_rev2_drop_next spare_45_low}
  {spare_45_nand2_1 A _010869_ spare_45_low}
  {spare_45_nand2_1 B _010871_ spare_45_low}
  {spare_45_nand2_1 Y eco_rev2_word0_or_word2 -}
  {spare_45_inverter_1 A _010870_ spare_45_low}
  {spare_45_inverter_1 Y eco_rev2_word1 -}
  {spare_46_nand2_1 A eco_rev2_word1 spare_46_low}
  {spare_46_nand2_1 B spare_45_flop_1_scan_QN spare_46_low}
  {spare_46_nand2_1 Y eco_rev2_id_or_drop -}
  {spare_41_nand2_0 A _035718_ spare_41_low}
  {spare_41_nand2_0 B eco_rev2_id_or_drop spare_41_low}
  {spare_41_nand2_0 Y eco_rev2_not_load_id_or_drop -}
  {spare_41_nor2_0 A eco_rev2_not_load_id_or_drop spare_41_low}
  {spare_41_nor2_0 B eco_rev2_word0_or_word2 spare_41_low}
  {spare_41_nor2_0 Y eco_rev2_read1_set_early -}
  {spare_46_inverter_0 A eco_rev2_read1_set_early spare_46_low}
  {spare_46_inverter_0 Y eco_rev2_not_read1_set_early -}
  {spare_44_nand2_1 A _035555_ spare_44_low}
  {spare_44_nand2_1 B _035751_ spare_44_low}
  {spare_44_nand2_1 Y eco_rev2_not_read1_hold -}
  {spare_41_nand2_1 A _035619_ spare_41_low}
  {spare_41_nand2_1 B _018937_ spare_41_low}
  {spare_41_nand2_1 Y eco_rev2_not_access_b1 -}
  {spare_46_oai21_0 A1 eco_rev2_not_access_b1 spare_46_low}
  {spare_46_oai21_0 A2 eco_rev2_not_read1_set_early spare_46_low}
  {spare_46_oai21_0 B eco_rev2_not_read1_hold spare_46_low}
  {spare_46_oai21_0 Y eco_rev2_read1_other -}
  {_069504_ B1 eco_rev2_read1_other _035555_}
  {_069504_ B2 eco_rev2_read1_other _035751_}
  {spare_41_nor2_1 A eco_rev2_word0_or_word2 spare_41_low}
  {spare_41_nor2_1 B eco_rev2_word1 spare_41_low}
  {spare_41_nor2_1 Y eco_rev2_words_clear -}
  {spare_40_nand2_1 A _035619_ spare_40_low}
  {spare_40_nand2_1 B _018937_ spare_40_low}
  {spare_40_nand2_1 Y eco_rev2_not_access_b0 -}
  {spare_46_inverter_1 A eco_rev2_not_access_b0 spare_46_low}
  {spare_46_inverter_1 Y eco_rev2_access_b0 -}
  {spare_40_nand2_0 A eco_rev2_access_b0 spare_40_low}
  {spare_40_nand2_0 B eco_rev2_words_clear spare_40_low}
  {spare_40_nand2_0 Y eco_rev2_not_id_select_hold -}
  {spare_41_inverter_0 A _035623_ spare_41_low}
  {spare_41_inverter_0 Y eco_rev2_not_read0_hold -}
  {spare_46_nand2_0 A eco_rev2_not_read0_hold spare_46_low}
  {spare_46_nand2_0 B eco_rev2_not_id_select_hold spare_46_low}
  {spare_46_nand2_0 Y eco_rev2_read0_hold_or_id -}
  {_069471_ A1 eco_rev2_read0_hold_or_id _035623_}
  {_069471_ B1 eco_rev2_read0_hold_or_id _035623_}
  {spare_41_inverter_1 A spare_45_flop_1_scan_QN spare_41_low}
  {spare_41_inverter_1 Y eco_rev2_drop_repeated_0 -}
  {spare_36_inverter_1 A eco_rev2_drop_repeated_0 spare_36_low}
  {spare_36_inverter_1 Y eco_rev2_drop_repeated_1 -}
  {spare_20_inverter_0 A eco_rev2_drop_repeated_1 spare_20_low}
  {spare_20_inverter_0 Y eco_rev2_drop_repeated_2 -}
  {spare_21_inverter_0 A eco_rev2_drop_repeated_2 spare_21_low}
  {spare_21_inverter_0 Y eco_rev2_drop_repeated_3 -}
  {spare_22_inverter_0 A eco_rev2_drop_repeated_3 spare_22_low}
  {spare_22_inverter_0 Y eco_rev2_drop_at_rewriter -}
  {spare_22_nand2_0 A net2929 spare_22_low}
  {spare_22_nand2_0 B _023480_ spare_22_low}
  {spare_22_nand2_0 Y eco_rev2_not_unmatched_loads -}
  {spare_22_inverter_1 A eco_rev2_not_unmatched_loads spare_22_low}
  {spare_22_inverter_1 Y eco_rev2_unmatched_loads -}
  {spare_22_nand2_1 A eco_rev2_unmatched_loads spare_22_low}
  {spare_22_nand2_1 B eco_rev2_drop_at_rewriter spare_22_low}
  {spare_22_nand2_1 Y eco_rev2_not_dropping -}
  {spare_08_nand2_0 A _023915_ spare_08_low}
  {spare_08_nand2_0 B eco_rev2_not_dropping spare_08_low}
  {spare_08_nand2_0 Y eco_rev2_starting_discard -}
  {u_rewriter.active[22]$_DFFE_PP_ D eco_rev2_starting_discard _023916_}
}
