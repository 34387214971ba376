/* One clock gate whose falling arc carries the kit's condition: the copy
   for the own timing runs must refuse a file without exactly ten. */
library (gate_free_one_gate) {
  cell (ICG_ONE) {
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
