// Functional model of the kit's ICGx8DC clock gate for the scan shift
// simulation. Liberty gives the gate a statetable, which read_liberty leaves
// out, so the function is written here: a latch that is open while CLK is low
// takes ENA | SE, and GCLK is CLK and the latched enable
// (latch_posedge_precontrol), as for ICGx1 in tb/models.
module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
