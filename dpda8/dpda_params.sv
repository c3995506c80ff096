// Build parameters of the eight-lane derivative

package dpda_params;

  // Correlator lanes built
  localparam int LANES = 8;

endpackage
