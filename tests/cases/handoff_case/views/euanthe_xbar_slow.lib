/* -------------------------------------------------------------------
   euanthe_xbar_slow.lib
   Read-back case header and pins of a model
   ------------------------------------------------------------------- */
library (euanthe_xbar_slow) {
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("euanthe_xbar") {
    pin("in_clk") {
      direction : input;
      clock : true;
    }
    pin("out_clk") {
      direction : input;
      clock : true;
    }
    pin("in_data[0]") {
      direction : input;
    }
    pin("out_data[0]") {
      direction : output;
    }
    pin("ring_in_valid") {
      direction : input;
    }
  }
}
