library (hde_lane_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("hde_lane") {
    pin("clk") {
      direction : input;
      capacitance : 0.0056;
    }
    pin("res_valid") {
      direction : output;
    }
  }
}
