library (handoff_block_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("a_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("handoff_block") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("b_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50");
        }
      }
    }
    bus("a_in") {
      bus_type : a_in;
      direction : input;
      pin("a_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("44");
          }
        }
      }
    }
  }
}
