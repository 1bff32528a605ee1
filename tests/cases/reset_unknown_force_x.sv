// ============================================================================
// reset_unknown_force_x.sv
// Bad input: unknown phy_last and phy_data after the release
// ============================================================================

`timescale 1ns / 1ps

module reset_unknown_force_x;

    // Forces the output nets of the design, so that it serves the RTL and
    // every netlist alike.
    initial begin
        #150.0;
        wait (tb_reset_unknown.phy_valid === 1'b1);
        force tb_reset_unknown.dut.phy_last = 1'bx;
        force tb_reset_unknown.dut.phy_data[7] = 1'bx;
        #20.0;
        release tb_reset_unknown.dut.phy_last;
        release tb_reset_unknown.dut.phy_data[7];
    end

endmodule
