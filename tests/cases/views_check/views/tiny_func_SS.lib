library (tiny_func_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tiny") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      pin("din[1]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("40"); }
          fall_constraint(scalar) { values("42"); }
        }
      }
      pin("din[0]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("41"); }
          fall_constraint(scalar) { values("43"); }
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) { values("120"); }
        cell_fall(scalar) { values("118"); }
      }
    }
  }
}
