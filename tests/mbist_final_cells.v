// ============================================================================
// mbist_final_cells.v    Bond pad model missing from the kit
// ============================================================================

// The bond pad is metal alone, so its model only reads the port net.
module bondpad_70x70 (pad);
    input pad;
endmodule
