library (veq_top_slow) {
  time_unit : "1ps";
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("dout") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("veq_top") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rst_n") {
      direction : input;
    }
    bus("din") {
      bus_type : din;
      direction : input;
    pin("din[1]") {
      direction : input;
    }
    pin("din[0]") {
      direction : input;
    }
    }
    bus("dout") {
      bus_type : dout;
      direction : output;
    pin("dout[1]") {
      direction : output;
    }
    pin("dout[0]") {
      direction : output;
    }
    }
  }
}
