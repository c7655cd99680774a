// ============================================================================
// wdec_ingress.v  Group buffer, packet parser, issue and codebook writes
// ============================================================================

module wdec_ingress (
  input              clk,
  input              rst_n,
  input              stall,
  input              load_enable_cfg,
  input              in_valid,
  output reg         in_ready,
  input              in_first,
  input      [255:0] in_data,
  output             issue_valid,
  output     [127:0] issue_code,
  output     [7:0]   issue_scale,
  output reg [3:0]   wr_en,
  output reg [7:0]   wr_addr,
  output reg [255:0] wr_data,
  output reg         group_event,
  output reg         load_event,
  output reg [1:0]   drop_event,
  output             stall_event
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam [3:0] KIND_DECODE = 4'd1;
  localparam [3:0] KIND_LOAD   = 4'd2;

  localparam [1:0] MODE_IDLE   = 2'd0;
  localparam [1:0] MODE_DECODE = 2'd1;
  localparam [1:0] MODE_LOAD   = 2'd2;

  localparam [1:0] ROW_CODE0   = 2'd0;
  localparam [1:0] ROW_CODE1   = 2'd1;
  localparam [1:0] ROW_LOAD    = 2'd2;
  localparam [1:0] ROW_DISCARD = 2'd3;

  // ==========================================================================
  // Codebook write ordering
  // ==========================================================================
  // Counted in cycles in which the stall is low, because the issue logic, the
  // write register, the code skew and every stage hold on the same edges.
  // A vector issued in cycle I is captured by the code register of stage k at
  // edge I+1+3k, and that stage reads its SRAMs at edge I+2+3k. A load row
  // drained in cycle D is in the write register here at edge D+1, in the
  // stage's write register at D+2, and in the SRAMs at D+3.
  // The write must follow the last read of every earlier group and precede the
  // first read of every later group, and a stage's write and code registers
  // must never capture on the same edge (one SRAM cycle cannot read and write).
  // Earlier group, last issue cycle L, upper stage 2p+1 of pair p:
  //   D+2 > L+1+3(2p+1), so D-L >= 6p+3 (3 for pair 0, 9 for pair 1).
  // Later group, first issue cycle N, lower stage 2p:
  //   N+1+6p > D+2, so N-D >= 2-6p. Pair 0 needs 2, which is used for both.
  localparam [3:0] ISSUE_TO_DRAIN_PAIR0 = 4'd3;
  localparam [3:0] ISSUE_TO_DRAIN_PAIR1 = 4'd9;
  localparam [1:0] DRAIN_TO_ISSUE       = 2'd2;

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  reg rst_q;
  reg stall_q;

  always @(posedge clk) begin
    rst_q   <= rst_n;
    stall_q <= stall;
  end

  wire load_enable;

  wdec_sync u_load_enable_sync (
    .clk (clk),
    .d   (load_enable_cfg),
    .q   (load_enable)
  );

  // ==========================================================================
  // Group buffer
  // ==========================================================================
  // Rows from head to head+count-1 are kept in stream order. The row at tail
  // holds the beat written at the last edge while pend is high, and is parsed
  // in this cycle. Headers and discarded beats are never kept, so the next
  // beat is written into the same row.

  reg [255:0] row_data  [0:3];
  reg         row_first [0:3];
  reg [1:0]   row_kind  [0:3];
  reg [8:0]   row_info  [0:3];
  reg         row_last  [0:3];

  reg [1:0] head;
  reg [1:0] tail;
  reg [2:0] count;
  reg       pend;

  reg [1:0]   mode;
  reg [3:0]   group_last;
  reg [3:0]   group_index;
  reg         code_phase;
  reg [127:0] scales;
  reg [8:0]   load_entry;
  reg [8:0]   load_left;

  // Pending row, selected by one-hot copies of tail. The header fields and
  // the group scales have a copy each, to keep the control path off the
  // scales' fan-out.
  reg [3:0]   pend_select;
  reg [3:0]   scale_select;
  reg [31:0]  pend_fields;
  reg [127:0] pend_scales;
  reg         pend_first;

  integer pend_row;

  always @(*) begin
    pend_fields = 32'd0;
    pend_scales = 128'd0;
    pend_first  = 1'b0;
    for (pend_row = 0; pend_row < 4; pend_row = pend_row + 1) begin
      pend_fields = pend_fields | ({32{pend_select[pend_row]}} & row_data[pend_row][255:224]);
      pend_scales = pend_scales | ({128{scale_select[pend_row]}} & row_data[pend_row][127:0]);
      pend_first  = pend_first | (pend_select[pend_row] & row_first[pend_row]);
    end
  end

  wire pend_header = pend & pend_first;
  wire pend_keep   = pend & ~pend_first & (mode != MODE_IDLE);
  wire pend_code   = pend_keep & (mode == MODE_DECODE);
  wire pend_load   = pend_keep & (mode == MODE_LOAD);

  // Header fields
  wire [3:0] header_kind   = pend_fields[31:28];
  wire [3:0] header_groups = pend_fields[27:24];
  wire [8:0] header_entry  = {pend_fields[27], pend_fields[23:16]};
  wire [8:0] header_beats  = pend_fields[8:0];
  wire       header_past   = (header_beats > ~header_entry);

  wire header_decode = (header_kind == KIND_DECODE);
  wire header_load   = (header_kind == KIND_LOAD) & load_enable & ~header_past;
  wire header_drop   = ~header_decode & ~header_load;
  wire header_cut    = (mode != MODE_IDLE);

  wire header_reserved_unused = &{1'b0, pend_fields[15:9]};

  wire [1:0] header_mode = header_decode ? MODE_DECODE : (header_load ? MODE_LOAD : MODE_IDLE);

  // Payload tags
  wire [7:0] group_scale = scales[{group_index, 3'b000} +: 8];
  wire       group_done  = pend_code & code_phase & (group_index == group_last);
  wire       load_done   = pend_load & (load_left == 9'd0);
  wire       orphan_mark = pend_header & (mode == MODE_DECODE) & code_phase;

  wire [1:0] pend_kind = pend_load ? ROW_LOAD : (code_phase ? ROW_CODE1 : ROW_CODE0);
  wire [8:0] pend_info = pend_load ? load_entry : {1'b0, group_scale};
  wire [1:0] tail_prev = tail - 2'd1;

  // Head row
  wire [1:0] next_row  = head + 2'd1;
  wire [1:0] head_kind = row_kind[head];
  wire [8:0] head_info = row_info[head];

  wire head_kept    = (count != 3'd0);
  wire head_code0   = head_kept & (head_kind == ROW_CODE0);
  wire head_load    = head_kept & (head_kind == ROW_LOAD);
  wire head_discard = head_kept & (head_kind == ROW_DISCARD);

  // The second code beat can be the pending row, tagged in this cycle
  wire next_kept_code1 = (count >= 3'd2) & (row_kind[next_row] == ROW_CODE1);
  wire next_pend_code1 = (count == 3'd1) & pend_code & code_phase;
  wire group_ready     = head_code0 & (next_kept_code1 | next_pend_code1);

  // ==========================================================================
  // Issue and drain control
  // ==========================================================================

  reg       busy;
  reg [1:0] issue_step;
  reg [3:0] since_issue;
  reg [1:0] since_drain;

  wire issue_start = ~busy & group_ready & (since_drain >= DRAIN_TO_ISSUE) & ~stall_q;
  wire issue_go    = (busy & ~stall_q) | issue_start;

  wire issue_last  = busy & ~stall_q & (issue_step == 2'd3);

  wire drain_pair  = head_info[8];
  wire drain_clear = drain_pair ? (since_issue >= ISSUE_TO_DRAIN_PAIR1) : (since_issue >= ISSUE_TO_DRAIN_PAIR0);
  wire drain       = head_load & drain_clear & ~stall_q;

  wire [2:0] released   = issue_last ? 3'd2 : ((drain | head_discard) ? 3'd1 : 3'd0);
  wire [2:0] count_next = count - released + {2'b00, pend_keep};

  // ==========================================================================
  // Group buffer write
  // ==========================================================================

  wire       beat_write = in_valid & in_ready;
  wire [1:0] write_row  = tail + {1'b0, pend_keep};

  integer row;

  always @(posedge clk) begin
    for (row = 0; row < 4; row = row + 1) begin
      if (beat_write & (write_row == row[1:0])) begin
        row_data[row]  <= in_data;
        row_first[row] <= in_first;
      end
    end
  end

  // Pointers and ready. in_ready keeps one row free for a beat at the next
  // edge whenever it was high at this one, whether or not a beat came, so it
  // depends on the buffer alone and never on in_valid.
  always @(posedge clk) begin
    if (!rst_q) begin
      head         <= 2'd0;
      tail         <= 2'd0;
      pend_select  <= 4'b0001;
      scale_select <= 4'b0001;
      count        <= 3'd0;
      pend         <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      head         <= head + released[1:0];
      tail         <= write_row;
      pend_select  <= 4'b0001 << write_row;
      scale_select <= 4'b0001 << write_row;
      count        <= count_next;
      pend         <= beat_write;
      in_ready     <= in_ready ? (count_next <= 3'd2) : (count_next <= 3'd3);
    end
  end

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_q) begin
      mode <= MODE_IDLE;
    end else if (pend_header) begin
      mode <= header_mode;
    end else if (group_done | load_done) begin
      mode <= MODE_IDLE;
    end
  end

  // Decode packet position
  always @(posedge clk) begin
    if (pend_header) begin
      code_phase  <= 1'b0;
      group_index <= 4'd0;
      group_last  <= header_groups;
    end else if (pend_code) begin
      code_phase <= ~code_phase;
      if (code_phase) begin
        group_index <= group_index + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (pend_header & header_decode) begin
      scales <= pend_scales;
    end
  end

  // Load packet position
  always @(posedge clk) begin
    if (pend_header & header_load) begin
      load_entry <= header_entry;
      load_left  <= header_beats;
    end else if (pend_load) begin
      load_entry <= load_entry + 9'd1;
      load_left  <= load_left - 9'd1;
    end
  end

  // Row tags
  always @(posedge clk) begin
    if (pend_keep) begin
      row_kind[tail] <= pend_kind;
      row_info[tail] <= pend_info;
      row_last[tail] <= load_done;
    end
    if (orphan_mark) begin
      row_kind[tail_prev] <= ROW_DISCARD;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_q) begin
      busy <= 1'b0;
    end else if (issue_go) begin
      busy <= ~issue_last;
    end
  end

  // issue_step is 0 whenever no group is being issued
  always @(posedge clk) begin
    if (!rst_q) begin
      issue_step <= 2'd0;
    end else if (issue_go) begin
      issue_step <= issue_step + 2'd1;
    end
  end

  // Code select, one bit for each row and step. It is a register, decoded
  // from the next head and step, so that the codes for stage 0 and the code
  // skew pass only an AND-OR from the rows and no control logic.
  wire [1:0] head_next = head + released[1:0];
  wire [1:0] step_next = issue_go ? (issue_step + 2'd1) : issue_step;

  reg [15:0] issue_select;

  always @(posedge clk) begin
    if (!rst_q) begin
      issue_select <= 16'd1;
    end else begin
      issue_select <= 16'd1 << {head_next, step_next};
    end
  end

  // Planes 0 and 1 from the head row, planes 2 and 3 from the row after it
  reg [127:0] select_code;

  integer position;

  always @(*) begin
    select_code = 128'd0;
    for (position = 0; position < 16; position = position + 1) begin
      select_code[31:0]   = select_code[31:0]   | ({32{issue_select[position]}} & row_data[position / 4][32 * (position % 4) +: 32]);
      select_code[63:32]  = select_code[63:32]  | ({32{issue_select[position]}} & row_data[position / 4][128 + 32 * (position % 4) +: 32]);
      select_code[95:64]  = select_code[95:64]  | ({32{issue_select[position]}} & row_data[(position / 4 + 1) % 4][32 * (position % 4) +: 32]);
      select_code[127:96] = select_code[127:96] | ({32{issue_select[position]}} & row_data[(position / 4 + 1) % 4][128 + 32 * (position % 4) +: 32]);
    end
  end

  // Head row for the write register, also from the select
  reg [255:0] head_data;

  integer select_row;

  always @(*) begin
    head_data = 256'd0;
    for (select_row = 0; select_row < 4; select_row = select_row + 1) begin
      head_data = head_data | ({256{|issue_select[4 * select_row +: 4]}} & row_data[select_row]);
    end
  end

  assign issue_valid = issue_go;
  assign issue_code  = select_code;
  assign issue_scale = head_info[7:0];

  // Cycles since the last issue and the last drain, saturating
  always @(posedge clk) begin
    if (!rst_q) begin
      since_issue <= ISSUE_TO_DRAIN_PAIR1;
    end else if (!stall_q) begin
      if (issue_go) begin
        since_issue <= 4'd1;
      end else if (since_issue != ISSUE_TO_DRAIN_PAIR1) begin
        since_issue <= since_issue + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      since_drain <= DRAIN_TO_ISSUE;
    end else if (!stall_q) begin
      if (drain) begin
        since_drain <= 2'd1;
      end else if (since_drain != DRAIN_TO_ISSUE) begin
        since_drain <= since_drain + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Codebook write register
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_q) begin
      wr_en <= 4'b0000;
    end else if (!stall_q) begin
      wr_en[0] <= drain & ~drain_pair;
      wr_en[1] <= drain & ~drain_pair;
      wr_en[2] <= drain & drain_pair;
      wr_en[3] <= drain & drain_pair;
    end
  end

  always @(posedge clk) begin
    if (drain) begin
      wr_addr <= head_info[7:0];
      wr_data <= head_data;
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================
  // Registered here, so that the counters see them one cycle later and their
  // adders start from a register.

  always @(posedge clk) begin
    if (!rst_q) begin
      group_event <= 1'b0;
      load_event  <= 1'b0;
      drop_event  <= 2'd0;
    end else begin
      group_event <= issue_last;
      load_event  <= drain & row_last[head];
      drop_event  <= pend_header ? ({1'b0, header_cut} + {1'b0, header_drop}) : 2'd0;
    end
  end

  assign stall_event = stall_q;

endmodule
