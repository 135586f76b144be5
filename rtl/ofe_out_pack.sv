// ---------------------------------------------------------------
// ofe_out_pack.sv  flow B words to the output stream
// ---------------------------------------------------------------

module ofe_out_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         out_start,
  output logic         out_busy,
  output logic         ob_ce,
  output logic [7:0]   ob_addr,
  input  logic [127:0] ob_rdata,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         tile_out_done
);

  // ---------------------------------------------------------------
  // Flow B reads
  // ---------------------------------------------------------------

  logic [1:0] word_full;
  logic       read_pending;
  logic       words_free;

  // Reading only needs registered state, so ob_ce never waits on m_axis_tready.
  assign words_free = (word_full == 2'b00) || (!read_pending && word_full != 2'b11);
  assign ob_ce      = out_busy & words_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy     <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= ob_ce;
      if (out_start) begin
        out_busy <= 1'b1;
      end else if (ob_ce && ob_addr == 8'hFF) begin
        out_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || out_start) begin
      ob_addr <= 8'd0;
    end else if (ob_ce) begin
      ob_addr <= ob_addr + 8'd1;
    end
  end

  // ---------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------

  // The output beat is a half of the head word, which stays put until both
  // halves have been taken.
  logic [127:0] word [2];
  logic         write_slot;
  logic         read_slot;
  logic         read_half;
  logic         tvalid_q;
  logic         beat_taken;
  logic [1:0]   full_next;
  logic         slot_next;
  logic [8:0]   beat_count;

  assign m_axis_tvalid = tvalid_q & ~rst & ~test_mode;
  assign m_axis_tdata  = read_half ? word[read_slot][127:64] : word[read_slot][63:0];
  assign beat_taken    = m_axis_tvalid & m_axis_tready;

  always_comb begin
    full_next = word_full;
    slot_next = read_slot;
    if (read_pending) begin
      full_next[write_slot] = 1'b1;
    end
    if (beat_taken && read_half) begin
      full_next[read_slot] = 1'b0;
      slot_next            = ~read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      word[write_slot] <= ob_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_full     <= 2'b00;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
      read_half     <= 1'b0;
      tvalid_q      <= 1'b0;
      m_axis_tlast  <= 1'b0;
      beat_count    <= 9'd0;
      tile_out_done <= 1'b0;
    end else begin
      word_full     <= full_next;
      read_slot     <= slot_next;
      tvalid_q      <= full_next[slot_next];
      tile_out_done <= beat_taken & m_axis_tlast;
      if (read_pending) begin
        write_slot <= ~write_slot;
      end
      if (beat_taken) begin
        read_half    <= ~read_half;
        m_axis_tlast <= beat_count == 9'd510;
        beat_count   <= beat_count + 9'd1;
      end
    end
  end

endmodule
