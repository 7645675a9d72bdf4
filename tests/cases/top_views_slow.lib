/* cut down from a top view: ports, clock tree paths and one arc */
library (vpi_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,10");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("0.2,5");
  }
  type ("fabric_in0_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("vpi_top") {
    area : 1600.000;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("axi_wvalid") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("850,860",\
 "870,880");
        }
      }
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.5;
      rise_capacitance : 0.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("600,610");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("800,810");
        }
      }
    }
    pin("clk_reg") {
      direction : input;
      clock : true;
      capacitance : 0.5;
      rise_capacitance : 0.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("180,190");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("210,220");
        }
      }
    }
    pin("fabric_in4_ready") {
      direction : input;
      capacitance : 0.6;
    }
    pin("fabric_out0_valid") {
      direction : input;
      capacitance : 0.6;
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 0.2;
    }
    bus("fabric_in0_data") {
      bus_type : fabric_in0_data;
      direction : output;
      capacitance : 0.0000;
    pin("fabric_in0_data[1]") {
      direction : output;
      capacitance : 0.16;
    }
    pin("fabric_in0_data[0]") {
      direction : output;
      capacitance : 0.16;
    }
    }
  }
}
