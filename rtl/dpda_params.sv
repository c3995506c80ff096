// Build parameters

package dpda_params;

  // Correlator lanes built
  localparam int LANES = 3;

endpackage
