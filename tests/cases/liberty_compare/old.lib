/* A block of three pins, whose second view (new.lib) loses y, gains z and turns b into an output */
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
          values ("100.0");
        }
      }
    }
    pin ("b") {
      direction : input;
      capacitance : 1.0;
    }
    pin ("y") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
