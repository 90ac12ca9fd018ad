// Simulation models for the flush test of cells that have no usable model.
// Standard cells with a Liberty function are generated from the kit's Liberty file at run time.
// The kit's Liberty file has no function for the clock gates, and the kit's pad models
// have inout pins that Verilator does not resolve through the pad ring.
// Supply pins are left out: the netlist connects none of them.

// CLOCK GATES
// Latch-based gate: the enable latch is transparent while CLK is low, GCLK = CLK & latch.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule

// SIGNAL PADS
module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

// Bidirectional pads: the chip drives the pad only through c2p when c2p_en is 1.
// The bench leaves the pad undriven, so p2c reads back the core's own value.
module sg13g2_IOPadInOut4mA (pad, c2p, c2p_en, p2c);
  output pad;
  input c2p;
  input c2p_en;
  output p2c;
  assign pad = c2p_en ? c2p : 1'b0;
  assign p2c = pad;
endmodule

module sg13g2_IOPadInOut16mA (pad, c2p, c2p_en, p2c);
  output pad;
  input c2p;
  input c2p_en;
  output p2c;
  assign pad = c2p_en ? c2p : 1'b0;
  assign p2c = pad;
endmodule

module sg13g2_IOPadInOut30mA (pad, c2p, c2p_en, p2c);
  output pad;
  input c2p;
  input c2p_en;
  output p2c;
  assign pad = c2p_en ? c2p : 1'b0;
  assign p2c = pad;
endmodule

// SUPPLY PADS, CORNERS, PAD FILLERS AND BOND PADS
// No function: the bond pad's pin is only a load on the pad net.
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule

module bondpad_70x70 (pad);
  input pad;
endmodule
