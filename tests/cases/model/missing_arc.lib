library (model_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (model_case) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("40.0");
        }
        cell_fall(scalar) {
          values("40.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("46.0");
        }
        cell_fall(scalar) {
          values("46.0");
        }
      }
    }
    pin("a") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("30.0");
        }
        fall_constraint(scalar) {
          values("30.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.0");
        }
        fall_constraint(scalar) {
          values("12.0");
        }
      }
    }
    pin("b") {
      direction : input;
      capacitance : 0.6;
    }
    pin("t") {
      direction : input;
      capacitance : 0.6;
    }
    pin("y") {
      direction : output;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("95.0");
        }
        cell_fall(scalar) {
          values("95.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("104.0");
        }
        cell_fall(scalar) {
          values("104.0");
        }
      }
    }
    pin("z") {
      direction : output;
      capacitance : 0.6;
    }
  }
}
