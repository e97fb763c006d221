// ----------------------------------------------------------------------------
// physical_stubs.v
// Empty models of physical-only cells
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

// Bond pad over each pad cell, joined to the pad net only
module bondpad_70x70 (pad);
  inout pad;
endmodule
