/* =============================================================================
   views_bad.lib
   Timing model whose output has no arc
   ============================================================================= */
library (nsu_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (nsu) {
    area : 200;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 4.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("240"); }
        cell_fall (scalar) { values ("270"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("410"); }
        cell_fall (scalar) { values ("480"); }
      }
    }
    pin (res_valid) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-70"); }
        fall_constraint (scalar) { values ("-70"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("130"); }
        fall_constraint (scalar) { values ("130"); }
      }
    }
    pin (opd_valid) {
      direction : output;
    }
    pin (VDD) {
      direction : input;
    }
  }
}
