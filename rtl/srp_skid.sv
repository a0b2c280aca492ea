// Two-entry skid register with a registered ready
// The slice is a two-place queue. Neither in_valid nor out_ready reaches a data enable: the free
// place at the write pointer loads in_data every cycle, and a transfer only marks it full. The
// output is the place at the read pointer, so a port path is one register and a 2:1 select.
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

  logic [WIDTH-FLAGS-1:0] place_data [2];
  logic [1:0]       place_full;
  logic             write_pointer;
  logic             read_pointer;
  logic             in_fire;
  logic             out_fire;
  logic [1:0]       full_next;

  assign in_fire  = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  always_comb begin
    full_next = place_full;
    if (in_fire) begin
      full_next[write_pointer] = 1'b1;
    end
    if (out_fire) begin
      full_next[read_pointer] = 1'b0;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_full    <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      place_full    <= full_next;
      write_pointer <= write_pointer ^ in_fire;
      read_pointer  <= read_pointer ^ out_fire;
      out_valid     <= full_next[read_pointer ^ out_fire];
      in_ready      <= ~(full_next[0] & full_next[1]);
    end
  end

  // data
  for (genvar place = 0; place < 2; place++) begin : g_place
    always_ff @(posedge clk) begin
      if (!place_full[place] && write_pointer == place) begin
        place_data[place] <= in_data[WIDTH-FLAGS-1:0];
      end
    end
  end

  if (FLAGS == 0) begin : g_plain
    assign out_data = place_data[read_pointer];
  end else begin : g_flags
    logic [FLAGS-1:0] place_flags [2];

    // The top FLAGS bits (a last marker, say) are reset and load only on a transfer, so that no
    // control output is unknown before the first word.
    for (genvar place = 0; place < 2; place++) begin : g_place
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          place_flags[place] <= '0;
        end else if (in_fire && write_pointer == place) begin
          place_flags[place] <= in_data[WIDTH-1:WIDTH-FLAGS];
        end
      end
    end

    assign out_data = {place_flags[read_pointer], place_data[read_pointer]};
  end

endmodule
