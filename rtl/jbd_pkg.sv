// Shared parameters of the JBD halftone decoder.
package jbd_pkg;

  parameter int LANES = 2;  // composition lanes, 2 to 4; 2 is nearest the planned 31,000 cells

  parameter logic [7:0] CHIP_ID  = 8'h4A;
  parameter logic [3:0] REVISION = 4'd1;

endpackage
