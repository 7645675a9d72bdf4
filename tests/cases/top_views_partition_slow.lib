library (vpi_partition_east_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,10");
  }
  cell ("vpi_partition_east") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("380,390");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("470,480");
        }
      }
    }
  }
}
