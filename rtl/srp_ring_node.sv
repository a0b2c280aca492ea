// Register ring node
//
// A word passes through two registers, the stage register and ring_out, so the node sees the
// word behind the one it is about to send. A frame for this node is taken only while the
// crossing is idle and the core is out of reset: its command goes out with taken set, and its
// fields go to the core domain by a four-phase handshake (srp_ring_access). A read answer is held
// until the stage register and ring_in both carry idle words, and then replaces those two words.
// A taken write is kept through a ring reset until the core side has acknowledged it, so every
// write that returns taken is performed, where clk runs at a third of ring_clk's frequency or more.
module srp_ring_node #(
  parameter bit SKIP_ADDRESS = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [8:0]  reg_addr,
  output logic [15:0] reg_wdata,
  output logic        reg_skip,
  input  logic [15:0] reg_rdata
);

  logic        synced;
  logic [15:0] stage_word;
  logic        stage_command;
  logic        stage_data;
  logic        stage_idle;

  logic        frame_taken;
  logic        request;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [15:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [15:0] access_rdata;

  logic        answer_valid;
  logic [15:0] answer_data;
  logic [15:0] answer_command;

  logic        core_running;
  logic        crossing_clear;
  logic        busy;
  logic        take;
  logic        insert;

  // Word classes
  // The stage register holds a command exactly when the word before ring_in was a command, so
  // stage_command also says that ring_in is a data word.
  assign stage_idle = ~stage_command & ~stage_data;

  assign busy = frame_taken | request | acknowledge_seen | answer_valid;

  assign take = stage_command
              & (stage_word[12:10] == node_id)
              & ~stage_word[14]
              & ~stage_word[13]
              & ~busy
              & core_running;

  assign insert = answer_valid & stage_idle & ~ring_in[15];

  assign answer_command = {1'b1, 1'b0, 1'b1, node_id, 1'b0, request_addr};

  // Core reset seen from the ring
  // A node refuses frames while its core is in reset, and the host sends an untaken frame again.
  // The synchronizer has no reset, so the ring side sees the core reset during a ring reset too.
  srp_sync u_core_running_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  // Crossing clear
  // Only both resets together clear a taken write's request, as at power-up, when nothing else
  // sets the request's first value. The core side makes a pending access during a core reset
  // (srp_ring_access), so a write taken before the core reset has been made by the time the ring
  // reset arrives, as long as clk runs at no less than a third of ring_clk's frequency.
  assign crossing_clear = ~ring_rst_n & ~core_running;

  // Alignment after ring reset
  // Received words are replaced by idle words until one with bit 15 clear arrives, so the rest
  // of a frame cut by the release is never forwarded and its data word never decodes.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      synced <= 1'b0;
    end else if (!ring_in[15]) begin
      synced <= 1'b1;
    end
  end

  // Stage register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_word    <= '0;
      stage_command <= 1'b0;
      stage_data    <= 1'b0;
    end else if (insert) begin
      stage_word    <= answer_data;
      stage_command <= 1'b0;
      stage_data    <= 1'b1;
    end else if (!synced) begin
      stage_word    <= '0;
      stage_command <= 1'b0;
      stage_data    <= 1'b0;
    end else begin
      stage_word    <= ring_in;
      stage_command <= ~stage_command & ring_in[15];
      stage_data    <= stage_command;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else if (insert) begin
      ring_out <= answer_command;
    end else if (take) begin
      ring_out <= stage_word | 16'h4000;
    end else begin
      ring_out <= stage_word;
    end
  end

  // Request fields
  // They change only while the crossing is idle, so they are stable whenever request is high.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= stage_word[9];
      request_addr  <= stage_word[8:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_taken) begin
      request_wdata <= stage_word;
    end
  end

  // Ring side of the handshake
  // A ring reset clears a read's request, whose answer it drops anyway, but not a write's: that
  // stays until its acknowledge is seen. The core side may still make the dropped read, and with
  // clk below a third of ring_clk's frequency its acknowledge can arrive after the next take and
  // end that frame, so the ring is reset only at faster core clocks. A write taken in the cycle
  // before the ring reset reaches the node is kept too; its frame may be cut off and sent again,
  // and writes are idempotent.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_taken <= 1'b0;
    end else begin
      frame_taken <= take;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (crossing_clear || (!ring_rst_n && !request_write)) begin
      request <= 1'b0;
    end else if (frame_taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Held answer
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_valid <= 1'b0;
    end else if (request && acknowledge_seen && !request_write) begin
      answer_valid <= 1'b1;
    end else if (insert) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request && acknowledge_seen) begin
      answer_data <= access_rdata;
    end
  end

  // Acknowledge synchronizer
  // It has no reset: a ring reset must not hide an acknowledge that the core side still holds,
  // or the next request could start before the last handshake has closed.
  srp_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Core side
  srp_ring_access #(
    .SKIP_ADDRESS (SKIP_ADDRESS)
  ) u_access (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .access_rdata  (access_rdata),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_skip      (reg_skip),
    .reg_rdata     (reg_rdata)
  );

  // Request data stability
  // Registers start random in gate-level runs, where this reset may read high before it has
  // acted, so the checks wait until it has been released for eight cycles.
  request_stable : assert property (
    @(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    $past(ring_rst_n, 8) === 1'b1 && request |=> !request || $stable({request_write, request_addr, request_wdata})
  );

endmodule
