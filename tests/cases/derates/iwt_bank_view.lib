/* ------------------------------------------------------------------------
 * iwt_bank_view.lib : small bank view, 500 ps setup arc
 * ------------------------------------------------------------------------ */
library (iwt_bank_view) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (iwt_bank) {
    area : 400;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (d) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("500"); }
        fall_constraint (scalar) { values ("500"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("150"); }
        cell_fall (scalar) { values ("150"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
