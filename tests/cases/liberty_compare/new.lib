library (case) {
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
    pin ("z") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
