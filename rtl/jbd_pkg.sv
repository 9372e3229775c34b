// Shared parameters of the JBD halftone decoder.
package jbd_pkg;

  parameter int LANES = 4;  // composition lanes, 2 to 4

endpackage
