/* The block of old.lib with y lost, z added, b an output and the setup of a 30 ps longer */
library (case) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (block) {
    pin ("a") {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("130.0");
        }
      }
    }
    pin ("b") {
      direction : output;
      capacitance : 1.0;
    }
    pin ("z") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
