/* ============================================================================
   timing_model.lib : small block model for the model check tests
   ============================================================================ */

library (tiny_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";

  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,11,21");
  }

  cell ("tiny") {
    area : 100.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin("din") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
          values("-30.0,-20.0",\
                 "-40.0,-30.0");
        }
        fall_constraint(check_template) {
          values("-25.0,-15.0",\
                 "-35.0,-25.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
          values("100.0,90.0",\
                 "110.0,100.0");
        }
        fall_constraint(check_template) {
          values("98.0,88.0",\
                 "108.0,98.0");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
          values("400,420,440",\
                 "410,430,450");
        }
        cell_fall(delay_template) {
          values("390,410,430",\
                 "400,420,440");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("430,450,470",\
                 "440,460,480");
        }
        cell_fall(delay_template) {
          values("420,440,460",\
                 "430,450,470");
        }
      }
    }
    bus("q") {
      bus_type : q;
      direction : output;
      pin("q[0]") {
        direction : output;
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("300");
          }
          cell_fall(scalar) {
            values("310");
          }
        }
      }
    }
  }
}
