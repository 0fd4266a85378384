// Egress buffer modes
package buffer_pkg;

  localparam int CUT_THROUGH   = 0;
  localparam int STORE_FORWARD = 1;
  localparam int ACCEPT_WHOLE  = 2;

endpackage
