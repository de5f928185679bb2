// Crossing model settings, shared by the synchroniser stand-in and the testbench
package status_skew_pkg;

  // Every synchroniser draws a new wire delay when phase changes.
  int unsigned phase;
  int          seed;
  int          skew_ps;
  int          window_ps;

endpackage
