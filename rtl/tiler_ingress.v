// Pin registers and two-entry skid buffers of the record and vertex streams.
module tiler_ingress (
  input          clk,
  input          reset,
  input          reset_entry,   // sets the core hold register at this edge
  input          scan_en,
  input          prim_valid,
  output         prim_ready,
  input  [44:0]  prim_data,
  input          vtx_valid,
  output         vtx_ready,
  input  [127:0] vtx_data,
  input          accept_enable,
  output         record_valid,
  output [44:0]  record,
  input          record_ready,
  output         word_valid,
  output [127:0] word_data,
  input          word_ready,
  output         idle
);

  // RECORD STREAM
  reg         record_ready_q;   // registered prim_ready
  reg         record_head_valid;
  reg         record_skid_valid;
  reg  [44:0] record_head;
  reg  [44:0] record_skid;

  wire record_push = prim_valid & record_ready_q;
  wire record_pop = record_head_valid & record_ready;
  wire record_head_load = (record_push & (~record_head_valid | record_pop)) | (record_pop & record_skid_valid);
  wire record_skid_load = record_push & record_head_valid & ~record_pop;
  wire record_skid_next = record_skid_valid ? ~record_pop : record_skid_load;

  // The ready register is cleared from the edge that sets the core hold
  // register, one edge before the rest of the stream is reset.
  always @(posedge clk) begin
    if (reset | reset_entry) begin
      record_ready_q <= 1'b0;
    end else begin
      record_ready_q <= accept_enable & ~record_skid_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      record_head_valid <= 1'b0;
      record_skid_valid <= 1'b0;
    end else begin
      record_head_valid <= record_head_valid ? (~record_pop | record_skid_valid | record_push) : record_push;
      record_skid_valid <= record_skid_next;
    end
  end

  wire record_head_clk;
  wire record_skid_clk;

  clock_gate u_record_head_gate (
    .clk         (clk),
    .enable      (record_head_load),
    .test_enable (scan_en),
    .gated_clk   (record_head_clk)
  );

  clock_gate u_record_skid_gate (
    .clk         (clk),
    .enable      (record_skid_load),
    .test_enable (scan_en),
    .gated_clk   (record_skid_clk)
  );

  always @(posedge record_head_clk) begin
    record_head <= record_skid_valid ? record_skid : prim_data;
  end

  always @(posedge record_skid_clk) begin
    record_skid <= prim_data;
  end

  assign prim_ready = record_ready_q;
  assign record_valid = record_head_valid;
  assign record = record_head;

  // VERTEX STREAM
  reg          word_ready_q;    // registered vtx_ready
  reg          word_head_valid;
  reg          word_skid_valid;
  reg  [127:0] word_head;
  reg  [127:0] word_skid;

  wire word_push = vtx_valid & word_ready_q;
  wire word_pop = word_head_valid & word_ready;
  wire word_head_load = (word_push & (~word_head_valid | word_pop)) | (word_pop & word_skid_valid);
  wire word_skid_load = word_push & word_head_valid & ~word_pop;
  wire word_skid_next = word_skid_valid ? ~word_pop : word_skid_load;

  // The ready register is cleared from the edge that sets the core hold
  // register, one edge before the rest of the stream is reset.
  always @(posedge clk) begin
    if (reset | reset_entry) begin
      word_ready_q <= 1'b0;
    end else begin
      word_ready_q <= accept_enable & ~word_skid_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      word_head_valid <= 1'b0;
      word_skid_valid <= 1'b0;
    end else begin
      word_head_valid <= word_head_valid ? (~word_pop | word_skid_valid | word_push) : word_push;
      word_skid_valid <= word_skid_next;
    end
  end

  wire word_head_clk;
  wire word_skid_clk;

  clock_gate u_word_head_gate (
    .clk         (clk),
    .enable      (word_head_load),
    .test_enable (scan_en),
    .gated_clk   (word_head_clk)
  );

  clock_gate u_word_skid_gate (
    .clk         (clk),
    .enable      (word_skid_load),
    .test_enable (scan_en),
    .gated_clk   (word_skid_clk)
  );

  always @(posedge word_head_clk) begin
    word_head <= word_skid_valid ? word_skid : vtx_data;
  end

  always @(posedge word_skid_clk) begin
    word_skid <= vtx_data;
  end

  assign vtx_ready = word_ready_q;
  assign word_valid = word_head_valid;
  assign word_data = word_head;

  // STATUS
  assign idle = ~record_head_valid & ~word_head_valid;

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(record_push && record_skid_valid));
      assert (!(word_push && word_skid_valid));
    end
  end

endmodule
