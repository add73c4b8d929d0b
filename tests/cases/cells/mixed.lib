/* ============================================================================
   mixed.lib  Cells on both sides of each approval rule
   ============================================================================ */
library (mixed) {
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (CKINVDCx5p33_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AO222x2_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C1) { direction : input; }
    pin (C2) { direction : input; }
    pin (Y) { direction : output; function : "(A1*A2)+(B1*B2)+(C1*C2)"; }
  }
  cell (OA331x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (A3) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (B3) { direction : input; }
    pin (C1) { direction : input; }
    pin (Y) { direction : output; function : "(A1+A2+A3)*(B1+B2+B3)*C1"; }
  }
  cell (AND2x2_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A*B)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DHLx1_ASAP7_75t_SL) {
    latch (IQ,IQN) { enable : "CLK"; data_in : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (ICGx1_ASAP7_75t_SL) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
}
