library (tiny_1100mhz_func_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20,40,80");
    index_2("0,20,40,80");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80");
    index_2("0.5,2,8,16");
  }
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
          timing_type : hold_rising;
          rise_constraint(check_template) {
            values("10,12,14,18", \
                   "5,7,9,13", \
                   "0,2,4,8", \
                   "-10,-8,-6,-2");
          }
          fall_constraint(check_template) {
            values("11,13,15,19", \
                   "6,8,10,14", \
                   "1,3,5,9", \
                   "-9,-7,-5,-1");
          }
        }
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(check_template) {
            values("40,38,36,32", \
                   "45,43,41,37", \
                   "50,48,46,42", \
                   "60,58,56,52");
          }
          fall_constraint(check_template) {
            values("42,40,38,34", \
                   "47,45,43,39", \
                   "52,50,48,44", \
                   "62,60,58,54");
          }
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
          values("92.5,100,130,170", \
                 "94.5,102,132,172", \
                 "96.5,104,134,174", \
                 "100.5,108,138,178");
        }
        cell_fall(delay_template) {
          values("90.5,98,128,168", \
                 "92.5,100,130,170", \
                 "94.5,102,132,172", \
                 "98.5,106,136,176");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("103.025,112.4,154.4,221.6", \
                 "105.025,114.4,156.4,223.6", \
                 "107.025,116.4,158.4,225.6", \
                 "111.025,120.4,162.4,229.6");
        }
        cell_fall(delay_template) {
          values("101.025,110.4,152.4,219.6", \
                 "103.025,112.4,154.4,221.6", \
                 "105.025,114.4,156.4,223.6", \
                 "109.025,118.4,160.4,227.6");
        }
      }
    }
  }
}
