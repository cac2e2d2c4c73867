package scu_revision_pkg;

  localparam bit HUBER_ENABLE = 1'b1;
  localparam logic [31:0] REVISION = 32'd1;

endpackage
