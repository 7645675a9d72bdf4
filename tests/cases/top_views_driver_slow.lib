library (driver_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2");
  }
  cell (BUFx4_ASAP7_75t_R) {
    area : 0.1
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        rise_transition (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
            "10, 20", \
            "10, 20" \
          );
        }
      }
    }
  }
}
