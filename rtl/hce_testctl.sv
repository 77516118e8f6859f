// Partition scan fan-out
module hce_testctl (
  input  logic           scan_en,
  input  logic [15:8]    scan_in_part,
  input  logic [5:0]     scan_mask,
  input  logic [2:0]     inst_sel,
  input  logic [6*8-1:0] pole_scan_out,
  output logic [6*8-1:0] pole_scan_in,
  output logic [7:0]     scan_out_part
);

  localparam int INSTANCES = 6;
  localparam int CHAINS = 8;

  // Masked chain inputs
  always_comb begin
    for (int n = 0; n < INSTANCES; n++) begin
      pole_scan_in[n*CHAINS +: CHAINS] = scan_in_part & {CHAINS{scan_mask[n]}};
    end
  end

  // Selected chain outputs
  // The outputs are held low outside shift, so that no functional or
  // capture path ends at a scan output.
  always_comb begin
    scan_out_part = '0;
    for (int n = 0; n < INSTANCES; n++) begin
      if (inst_sel == 3'(n)) begin
        scan_out_part = pole_scan_out[n*CHAINS +: CHAINS] & {CHAINS{scan_en}};
      end
    end
  end

endmodule
