/* Timing model of the die cut off inside its first pin, for views-check-bad */
library (octans_truncated) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  cell ("octans") {
    area : 6969600.0;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.2
