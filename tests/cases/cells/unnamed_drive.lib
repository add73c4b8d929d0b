/* ============================================================================
   unnamed_drive.lib  A cell whose name carries no drive strength
   ============================================================================ */
library (unnamed_drive) {
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (NAND2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
}
