/* ============================================================================
   views_truncated.lib : partition timing view cut off mid-table
   ============================================================================ */

/* A write that stopped part-way leaves the view so. The Liberty check of
   scripts/check_views.tcl must fail it with views: FAIL lpi_part lib_ss. */
library (lpi_part_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(setup_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,303.593");
    index_2("0,5,10,20,40,80,160,293.28");
  }
  cell (lpi_part) {
    area : 24864.6;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.42;
    }
    pin (bc_in_valid) {
      direction : input;
      capacitance : 0.61;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (setup_template) {
          values ("4.1,4.3,4.6,5.2,6.9,10.4,17.5,30.2", \
                  "3.9,4.1,4.4,5.0,6.7,10.2,1
