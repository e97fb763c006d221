// ----------------------------------------------------------------------------
// zl_reset_x_stubs.v
// Empty models of layout-only cells
// ----------------------------------------------------------------------------

// The bond pad is metal only and has no model in the kit.
module bondpad_70x70 (
  inout pad
);
endmodule
