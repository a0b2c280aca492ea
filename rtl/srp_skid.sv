// Two-entry skid register with a registered ready
module srp_skid #(
  parameter int WIDTH = 32,
  parameter int FLAGS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_next;

  assign in_fire   = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;

  // in_ready is low whenever the skid entry is full, so in_fire and skid_valid never meet
  always_comb begin
    skid_next = skid_valid;
    if (main_free) begin
      skid_next = 1'b0;
    end else if (in_fire) begin
      skid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      in_ready   <= ~skid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      out_data[WIDTH-FLAGS-1:0] <= skid_data[WIDTH-FLAGS-1:0];
    end else if (main_free && in_fire) begin
      out_data[WIDTH-FLAGS-1:0] <= in_data[WIDTH-FLAGS-1:0];
    end
    if (!main_free && in_fire) begin
      skid_data[WIDTH-FLAGS-1:0] <= in_data[WIDTH-FLAGS-1:0];
    end
  end

  // The top FLAGS bits (a last marker, say) are reset, so that no control output is unknown
  // before the first transfer. The rest of the data has no reset.
  if (FLAGS > 0) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1:WIDTH-FLAGS]  <= '0;
        skid_data[WIDTH-1:WIDTH-FLAGS] <= '0;
      end else begin
        if (main_free && skid_valid) begin
          out_data[WIDTH-1:WIDTH-FLAGS] <= skid_data[WIDTH-1:WIDTH-FLAGS];
        end else if (main_free && in_fire) begin
          out_data[WIDTH-1:WIDTH-FLAGS] <= in_data[WIDTH-1:WIDTH-FLAGS];
        end
        if (!main_free && in_fire) begin
          skid_data[WIDTH-1:WIDTH-FLAGS] <= in_data[WIDTH-1:WIDTH-FLAGS];
        end
      end
    end
  end

endmodule
