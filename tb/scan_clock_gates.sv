// Clock gate cells for two-state simulation

// The Liberty views give these cells as state tables, which the generated
// cell models leave out, so they are written here from the kit's models.

module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_cell (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_cell (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input logic CLK, input logic GATE, output logic GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_cell (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input logic CLK, input logic GATE, output logic GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_cell (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input logic CLK, input logic GATE, output logic GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_cell (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule
