library (checks_figures_spares) {
  capacitive_load_unit (1,ff);
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 1.0; }
    pin (Y) { direction : output; }
  }
  cell (BUFx4_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 1.5; }
    pin (Y) { direction : output; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    pin (CLK) { direction : input; capacitance : 2.0; }
    pin (ENA) { direction : input; capacitance : 0.5; }
    pin (SE) { direction : input; capacitance : 0.5; }
    pin (GCLK) { direction : output; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    pin (CLK) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (SI) { direction : input; capacitance : 0.5; }
    pin (SE) { direction : input; capacitance : 0.5; }
    pin (QN) { direction : output; }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) { direction : output; }
  }
}
