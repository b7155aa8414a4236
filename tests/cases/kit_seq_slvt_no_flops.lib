/* ===========================================================================
 * kit_seq_slvt_no_flops.lib : SLVT sequential library without flip-flops
 * ===========================================================================
 * It stands in for the SS SEQ SLVT library and holds one latch and one
 * clock gate, so the kit update must stop at the missing flip-flop class.
 */

library (kit_seq_slvt_no_flops) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);

  cell (DHLx1_ASAP7_75t_SL) {
    area : 0.2;
    pin (D) {
      direction : input;
      capacitance : 0.5;
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    latch (IQ, IQN) {
      enable : "CLK";
      data_in : "D";
    }
  }

  cell (ICGx1_ASAP7_75t_SL) {
    area : 0.3;
    clock_gating_integrated_cell : latch_posedge;
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
      capacitance : 0.5;
    }
    pin (CLK) {
      direction : input;
      clock_gate_clock_pin : true;
      capacitance : 0.5;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK * IQ";
    }
    statetable ("CLK ENA", "IQ") {
      table : "L L : - : L, \
               L H : - : H, \
               H - : - : N";
    }
  }
}
