// Clock gate models for the netlist's scan shift test

module cei_test_icg (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Every clock gate of the library, since repair may resize them
// ICGx1_ASAP7_75t_R comes from tb/models.

module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx2p67DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx3_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx4DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx4_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx5_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx5p33DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx6p67DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx8DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx2p67DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx3_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx4DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx4_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx5_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx5p33DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx6p67DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx8DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx1_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx2_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx2p67DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx3_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx4DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx4_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx5_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx5p33DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule

module ICGx8DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  cei_test_icg u_gate (.*);
endmodule
