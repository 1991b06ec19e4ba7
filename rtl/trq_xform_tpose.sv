module trq_xform_tpose #(
  parameter bit INVERSE = 1'b0,
  parameter int QUEUE_DEPTH = 8
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  input logic push_valid,
  input logic [63:0] push_word,
  input logic [7:0] push_index,
  input logic [2:0] push_log2_size,
  input logic push_last,
  output logic [3:0] queue_count,

  output logic vector_valid,
  output logic [15:0] vector_sample [32],
  output logic [4:0] vector_index,
  output logic vector_last,
  output logic [2:0] vector_log2_size,
  input logic vector_take,

  output logic ram_ce,
  output logic ram_we,
  output logic [7:0] ram_addr,
  output logic [63:0] ram_wdata,
  input logic [63:0] ram_rdata
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef logic [7:0][2:0] bit_map_t;

  // A memory word holds two samples of each of two rows, so the word index is
  // a row pair above a column pair, and the transposition swaps the two halves.
  function automatic bit_map_t compose(bit_map_t map, logic [2:0] log2_size);
    bit_map_t result;
    logic [3:0] width;
    logic [3:0] shift;
    logic [3:0] source;
    width = {log2_size, 1'b0} - 4'd2;
    shift = {1'b0, log2_size} - 4'd1;
    for (int position = 0; position < 8; position++) begin
      source = {1'b0, map[position]};
      if (source < width) begin
        result[position] = 3'((source >= shift) ? source - shift : source + width - shift);
      end else begin
        result[position] = map[position];
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] permute(bit_map_t map, logic [7:0] index);
    logic [7:0] result;
    for (int position = 0; position < 8; position++) begin
      result[position] = index[map[position]];
    end
    return result;
  endfunction

  function automatic logic [7:0] rotate_right(logic [7:0] value, logic [2:0] log2_size);
    logic [7:0] result;
    logic [3:0] width;
    logic [3:0] shift;
    width = {log2_size, 1'b0} - 4'd2;
    shift = {1'b0, log2_size} - 4'd1;
    result = value;
    for (int position = 0; position < 8; position++) begin
      if (4'(position) < width) begin
        result[position] = value[(4'(position) + shift < width) ? 3'(4'(position) + shift)
                                                                 : 3'(4'(position) + shift - width)];
      end
    end
    return result;
  endfunction

  // bank pair that takes rows 2i and 2i+1
  function automatic logic [3:0] pair_of(logic [3:0] row_pair, logic [2:0] log2_size);
    if (INVERSE || {row_pair, 1'b0} < 5'((6'd1 << log2_size) >> 1)) begin
      return row_pair;
    end
    return 4'd8 + 4'((5'd1 << (log2_size - 3'd1)) - 5'd1 - 5'(row_pair));
  endfunction

  // Write queue. Words are held inverted up to the SRAM, because the scan flops
  // have only an inverted output and a true copy would cost an inverter per bit.
  logic [63:0] queue_word [QUEUE_DEPTH];
  logic [7:0] queue_pair_index [QUEUE_DEPTH];
  logic queue_odd [QUEUE_DEPTH];
  logic [2:0] queue_slot [QUEUE_DEPTH];
  logic [2:0] queue_log2_size [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [QUEUE_BITS - 1:0] queue_head;
  logic [QUEUE_BITS - 1:0] queue_tail;
  logic queue_pop;
  logic [QUEUE_BITS - 1:0] head_after;

  // tile fields of the pushed word
  logic push_odd;
  logic [2:0] push_slot;
  logic [7:0] push_pair_index;

  always_comb begin
    logic [7:0] row_mask;
    row_mask = 8'((9'd1 << (push_log2_size - 3'd1)) - 9'd1);
    push_odd = push_index[push_log2_size - 3'd2];
    push_slot = 3'(push_index & ((8'd1 << (push_log2_size - 3'd2)) - 8'd1));
    push_pair_index = (push_index & ~row_mask) | {4'd0, push_slot, 1'b0};
  end

  // a clock gate per entry, which keeps a hold choice off every bit
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(push_valid && queue_tail == QUEUE_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // Each entry is a register of its own, so no tool takes the queue for a memory with several write clocks.
    logic [63:0] word;
    logic [7:1] pair_index;
    logic odd;
    logic [2:0] slot;
    logic [2:0] log2_size;
    logic last;

    always_ff @(posedge entry_clk) begin
      word <= ~push_word;
      pair_index <= push_pair_index[7:1];
      odd <= push_odd;
      slot <= push_slot;
      log2_size <= push_log2_size;
      last <= push_last;
    end

    assign queue_word[entry] = word;
    assign queue_pair_index[entry] = {pair_index, 1'b0};
    assign queue_odd[entry] = odd;
    assign queue_slot[entry] = slot;
    assign queue_log2_size[entry] = log2_size;
    assign queue_last[entry] = last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid) begin
        queue_tail <= queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= head_after;
      end
      queue_count <= queue_count + 4'(push_valid) - 4'(queue_pop);
    end
  end

  // Head word fields. The head's tile fields have registers of their own, loaded
  // as the head moves, because through the queue's multiplexer they came too late
  // for the placement and the slot choice behind them.
  logic [2:0] head_log2_size;
  logic head_last;
  logic [63:0] head_word;
  logic head_odd;
  logic [2:0] head_slot;
  logic [7:0] head_pair_index;
  logic head_from_push;

  // fields of the head after a pop
  logic [2:0] next_log2_size;
  logic next_last;
  logic next_odd;
  logic [2:0] next_slot;
  logic [7:0] next_pair_index;

  assign head_after = queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_head + 1'b1;
  assign head_word = queue_word[queue_head];
  assign head_from_push = queue_pop ? queue_count == 4'd1 : queue_count == 4'd0;

  always_comb begin
    if (queue_count == 4'd1) begin
      next_log2_size = push_log2_size;
      next_last = push_last;
      next_odd = push_odd;
      next_slot = push_slot;
      next_pair_index = push_pair_index;
    end else begin
      next_log2_size = queue_log2_size[head_after];
      next_last = queue_last[head_after];
      next_odd = queue_odd[head_after];
      next_slot = queue_slot[head_after];
      next_pair_index = queue_pair_index[head_after];
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_log2_size <= push_log2_size;
      head_last <= push_last;
      head_odd <= push_odd;
      head_slot <= push_slot;
      head_pair_index <= push_pair_index;
    end else if (queue_pop) begin
      head_log2_size <= next_log2_size;
      head_last <= next_last;
      head_odd <= next_odd;
      head_slot <= next_slot;
      head_pair_index <= next_pair_index;
    end
  end

  // Placement. Addresses are a bit permutation of a word index, XORed with a
  // constant first. A 32x32 block is written over the read order of the blocks
  // before it (the frame); its own read order becomes the next frame. Smaller
  // blocks take aligned windows of the frame in turn and lay out their words in
  // write order, so a block that follows a 32x32 one finds its first addresses
  // among the first read. A 32x32 block after smaller ones starts at offset 128,
  // which leaves their windows to its second half, when they have been read.
  bit_map_t frame_map;
  logic [7:0] frame_flip;
  logic [4:0] extent;
  logic place_first;

  bit_map_t block_map;
  logic [7:0] block_flip;
  logic [2:0] block_log2_size;

  bit_map_t place_map;
  logic [7:0] place_flip;
  logic place_big;
  logic [3:0] place_window;
  logic [4:0] place_steps;
  logic [7:0] place_address;
  logic [7:0] place_next_address;

  // The extent and the windows count frame positions in steps of 16, the words
  // of an 8x8 block. The window of each block size is found from the extent
  // alone, so a size only chooses among them.
  function automatic logic [3:0] window_of(logic [4:0] extent_value, logic [2:0] log2_size);
    logic [4:0] steps;
    logic [4:0] aligned;
    steps = 5'd1 << ({log2_size, 1'b0} - 4'd6);
    aligned = (extent_value + steps - 5'd1) & ~(steps - 5'd1);
    if (log2_size == 3'd5) begin
      return (extent_value == 5'd0 || extent_value > 5'd8) ? 4'd0 : 4'd8;
    end
    if (aligned + steps > 5'd16) begin
      return 4'd0;
    end
    return aligned[3:0];
  endfunction

  function automatic logic [1:0] size_choice(logic [2:0] log2_size);
    case (log2_size)
      3'd3: return 2'd0;
      3'd4: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // first-word offsets for 8x8, 16x16 and 32x32
  logic [7:0] first_flip [3];

  always_comb begin
    for (int size = 0; size < 3; size++) begin
      first_flip[size] = frame_flip ^ {window_of(extent, 3'(size + 3)), 4'd0};
    end
  end

  always_comb begin
    place_big = head_log2_size == 3'd5;
    place_steps = 5'd1 << ({head_log2_size, 1'b0} - 4'd6);
    case (head_log2_size)
      3'd3: place_window = window_of(extent, 3'd3);
      3'd4: place_window = window_of(extent, 3'd4);
      default: place_window = window_of(extent, 3'd5);
    endcase
    if (place_first) begin
      place_map = frame_map;
      place_flip = first_flip[size_choice(head_log2_size)];
    end else begin
      place_map = block_map;
      place_flip = block_flip;
    end
  end

  // The head's address is a register. The address of the next head is worked out
  // both for a pop and for none, and the pop only chooses, which keeps the map
  // logic out of the conflict check and the stage choice behind it. A block's last
  // word is never its first, so the frame and the extent still hold when the head
  // after a last word is placed.
  logic [7:0] pop_address;
  logic [7:0] pop_next_address;
  logic [7:0] hold_address;
  logic [7:0] hold_next_address;

  always_comb begin
    bit_map_t pop_map;
    logic [7:0] pop_flip;
    logic [7:0] push_flip;
    if (head_last) begin
      pop_map = frame_map;
      pop_flip = first_flip[size_choice(next_log2_size)];
    end else begin
      pop_map = place_map;
      pop_flip = place_flip;
    end
    pop_address = permute(pop_map, next_pair_index ^ pop_flip);
    pop_next_address = permute(pop_map, next_pair_index ^ pop_flip ^ 8'd1);

    push_flip = place_first ? first_flip[size_choice(push_log2_size)] : block_flip;
    if (queue_count == 4'd0) begin
      hold_address = permute(place_map, push_pair_index ^ push_flip);
      hold_next_address = permute(place_map, push_pair_index ^ push_flip ^ 8'd1);
    end else begin
      hold_address = place_address;
      hold_next_address = place_next_address;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      place_address <= pop_address;
      place_next_address <= pop_next_address;
    end else begin
      place_address <= hold_address;
      place_next_address <= hold_next_address;
    end
  end

  // Row pair slots. An even row's word waits in its slot for the odd row below.
  // The odd word then writes the left column pair at once and leaves the right
  // one in the slot, written when the next even word needs the slot, so every
  // pushed word costs one write.
  logic [63:0] slot_word [8];
  logic [7:0] slot_address [8];
  logic [7:0] pending;
  logic [7:0] pending_next;
  logic [7:0] drain;
  logic [2:0] drain_slot;
  logic [2:0] flush_slot;
  logic head_flush;
  logic head_stage;
  logic head_ready;
  logic head_conflict;
  logic idle_flush;

  always_comb begin
    drain_slot = '0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (drain[slot]) begin
        drain_slot = 3'(slot);
      end
    end
  end

  // write stage, one word with its address waiting for the port
  logic stage_valid;
  logic [63:0] stage_word;
  logic [7:0] stage_address;
  logic stage_first;
  logic stage_load;
  logic stage_free;
  logic grant_write;
  logic grant_read;

  // Right tiles that a block's last row pair leaves in the slots are drained
  // on their own. An odd word whose tiles would land on the address of one of
  // them waits, because that address reads as free until the drain writes it.
  always_comb begin
    head_conflict = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      if (drain[slot] && (slot_address[slot] == place_address || slot_address[slot] == place_next_address)) begin
        head_conflict = 1'b1;
      end
    end
  end

  assign head_flush = !head_odd && pending[head_slot];
  assign head_stage = head_odd || head_flush;
  assign head_ready = queue_count != 0 && !(head_odd && head_conflict);
  assign stage_free = !stage_valid || grant_write;
  assign queue_pop = head_ready && (!head_stage || stage_free);

  // Other right tiles wait for the even word that needs their slot, because a
  // flush ahead of that would hold the stage when the next word pair arrives.
  assign idle_flush = drain != 8'd0 && stage_free && !(head_ready && head_stage);
  assign stage_load = (queue_pop && head_stage) || idle_flush;
  assign flush_slot = head_ready && head_stage ? head_slot : drain_slot;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (queue_pop && head_odd && head_slot == 3'(slot)) begin
        pending_next[slot] = 1'b1;
      end else if (stage_load && !(queue_pop && head_odd) && flush_slot == 3'(slot)) begin
        pending_next[slot] = 1'b0;
      end else begin
        pending_next[slot] = pending[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      drain <= '0;
    end else begin
      pending <= pending_next;
      if (queue_pop && head_last) begin
        drain <= pending_next;
      end else begin
        drain <= drain & pending_next;
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic low_clk;
    logic high_clk;
    logic fill;

    assign fill = queue_pop && head_slot == 3'(slot);

    trq_clock_gate u_low_gate (
      .clk(clk),
      .enable(fill),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    trq_clock_gate u_high_gate (
      .clk(clk),
      .enable(fill && !head_odd),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [7:0] address;

    always_ff @(posedge low_clk) begin
      low_word <= head_odd ? head_word[63:32] : head_word[31:0];
      address <= place_next_address;
    end

    always_ff @(posedge high_clk) begin
      high_word <= head_word[63:32];
    end

    assign slot_word[slot] = {high_word, low_word};
    assign slot_address[slot] = address;
  end

  // blocks being written or written, and not yet read out; a block is read as
  // soon as the words of a group are in, so its first reads may come before its
  // last writes
  bit_map_t read_map [4];
  logic [7:0] read_flip [4];
  logic [2:0] read_log2_size [4];
  logic [1:0] read_head;
  logic [1:0] read_tail;
  logic [2:0] block_count;
  logic [7:0] read_step;
  logic block_done;
  logic [8:0] head_words;
  logic [255:0] busy;

  assign head_words = 9'd1 << ({read_log2_size[read_head], 1'b0} - 4'd2);

  // write permission
  logic write_request;
  logic [7:0] read_address;

  assign write_request = stage_valid && !busy[stage_address] && (!stage_first || block_count != 3'd4);

  // read permission
  logic [1:0] bank_full;
  logic fill_bank;
  logic read_request;
  logic [2:0] read_size;
  logic [3:0] read_pair;
  logic [3:0] read_group;
  logic read_group_end;
  logic read_block_end;
  logic read_address_valid;

  assign read_size = read_log2_size[read_head];
  assign read_pair = read_step[3:0] & 4'((5'd1 << (read_size - 3'd1)) - 5'd1);
  assign read_group = 4'(read_step >> (read_size - 3'd1));
  assign read_group_end = read_pair == 4'((5'd1 << (read_size - 3'd1)) - 5'd1);
  assign read_block_end = {1'b0, read_step} == head_words - 9'd1;
  assign read_request = read_address_valid && !bank_full[fill_bank] && busy[read_address];

  // The read address is registered. The next step's address and the first address
  // of a block are worked out from registers, and the grant only chooses between
  // them and the held address, which keeps the busy lookup behind the grant and the
  // map logic in parallel.
  logic next_valid;
  logic [1:0] start_head;
  logic [7:0] start_address;
  logic [7:0] step_address;
  logic last_was_read;

  function automatic logic [7:0] address_of(bit_map_t map, logic [7:0] flip, logic [2:0] log2_size, logic [7:0] step);
    return permute(map, rotate_right(step, log2_size) ^ flip);
  endfunction

  always_comb begin
    next_valid = block_count != 0;
    if (grant_read && read_block_end) begin
      next_valid = block_count > 3'd1;
    end
  end

  assign start_head = read_address_valid ? read_head + 2'd1 : read_head;
  assign start_address = permute(read_map[start_head], read_flip[start_head]);
  assign step_address = address_of(read_map[read_head], read_flip[read_head], read_log2_size[read_head], read_step + 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address_valid <= 1'b0;
    end else begin
      read_address_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_address_valid || (grant_read && read_block_end)) begin
      read_address <= start_address;
    end else if (grant_read) begin
      read_address <= step_address;
    end
  end

  // port arbitration, alternating when both ask
  // Reads fill a whole bank at a time, so a fixed read priority would hold
  // first-pass writes off for N cycles and starve the engine.
  always_comb begin
    grant_write = write_request && (!read_request || last_was_read);
    grant_read = read_request && !grant_write;
  end

  assign block_done = grant_read && read_block_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_read <= 1'b0;
    end else if (grant_write || grant_read) begin
      last_was_read <= grant_read;
    end
  end

  assign ram_ce = grant_write || grant_read;
  assign ram_we = grant_write;
  assign ram_addr = grant_write ? stage_address : read_address;
  assign ram_wdata = ~stage_word;

  logic stage_clk;

  trq_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // Left column pair from the slot and the odd word, or a slot's right pair. The
  // head's choice is made ahead, so that the conflict check only picks between it
  // and the drain.
  logic [63:0] head_stage_word;
  logic [7:0] head_stage_address;

  always_comb begin
    if (head_odd) begin
      head_stage_word = {head_word[31:0], slot_word[head_slot][31:0]};
      head_stage_address = place_address;
    end else begin
      head_stage_word = {slot_word[head_slot][31:0], slot_word[head_slot][63:32]};
      head_stage_address = slot_address[head_slot];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (head_ready && head_stage) begin
      stage_word <= head_stage_word;
      stage_address <= head_stage_address;
      stage_first <= head_odd && head_pair_index == 8'd0;
    end else begin
      stage_word <= {slot_word[drain_slot][31:0], slot_word[drain_slot][63:32]};
      stage_address <= slot_address[drain_slot];
      stage_first <= 1'b0;
    end
  end

  // A word's address stays busy from its write until its read. The map is held
  // as its complement, which spares an inverter behind each scan flop.
  logic [255:0] free;

  assign busy = ~free;

  // a clock gate for each group of 16 addresses, which runs only in reset and in the
  // cycles that access the group
  for (genvar group = 0; group < 16; group++) begin : g_free_group
    logic group_clk;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(rst || (ram_ce && ram_addr[7:4] == 4'(group))),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    logic [15:0] group_free;

    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_free <= '1;
      end else begin
        for (int offset = 0; offset < 16; offset++) begin
          if (ram_addr[3:0] == 4'(offset)) begin
            group_free[offset] <= !ram_we;
          end
        end
      end
    end

    assign free[16 * group +: 16] = group_free;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int position = 0; position < 8; position++) begin
        frame_map[position] <= 3'(position);
      end
      frame_flip <= '0;
      extent <= '0;
      place_first <= 1'b1;
      stage_valid <= 1'b0;
      block_count <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_step <= '0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (grant_write) begin
        stage_valid <= 1'b0;
      end

      if (queue_pop) begin
        place_first <= head_last;
      end
      if (queue_pop && place_first) begin
        if (place_big) begin
          frame_map <= compose(frame_map, 3'd5);
          frame_flip <= {place_flip[3:0], place_flip[7:4]};
          extent <= '0;
        end else begin
          extent <= {1'b0, place_window} + place_steps;
        end
      end

      if (grant_write && stage_first) begin
        read_tail <= read_tail + 2'd1;
      end
      if (block_done) begin
        read_head <= read_head + 2'd1;
      end
      block_count <= block_count + 3'(grant_write && stage_first) - 3'(block_done);

      if (grant_read) begin
        read_step <= read_block_end ? 8'd0 : read_step + 8'd1;
      end
    end
  end

  logic block_clk;

  trq_clock_gate u_block_gate (
    .clk(clk),
    .enable(queue_pop && place_first),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_map <= place_map;
    block_flip <= place_flip;
    block_log2_size <= head_log2_size;
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_read_entry
    logic read_clk;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(grant_write && stage_first && read_tail == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    bit_map_t map;
    logic [7:0] flip;
    logic [2:0] log2_size;

    always_ff @(posedge read_clk) begin
      map <= block_map;
      flip <= block_flip;
      log2_size <= block_log2_size;
    end

    assign read_map[entry] = map;
    assign read_flip[entry] = flip;
    assign read_log2_size[entry] = log2_size;
  end

  // fill pipeline, read data lands a cycle after the access
  logic fill_valid;
  logic fill_target;
  logic [3:0] fill_pair;
  logic fill_end;
  logic [3:0] fill_group;
  logic fill_last_group;
  logic [2:0] fill_log2_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      fill_valid <= grant_read;
      if (grant_read && read_group_end) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  logic fill_clk;

  trq_clock_gate u_fill_gate (
    .clk(clk),
    .enable(grant_read),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_target <= fill_bank;
    fill_pair <= pair_of(read_pair, read_size);
    fill_end <= read_group_end;
    fill_group <= read_group;
    fill_last_group <= read_block_end;
    fill_log2_size <= read_size;
  end

  // Banks, two columns of a block each. A memory word fills two positions,
  // rows 2i and 2i+1 of a column pair, from its low and high halves.
  logic [31:0] bank [2][32];
  logic [3:0] bank_group [2];
  logic bank_last_group [2];
  logic [2:0] bank_log2_size [2];
  logic take_bank;
  logic take_column;

  for (genvar index = 0; index < 2; index++) begin : g_bank
    for (genvar pair = 0; pair < 16; pair++) begin : g_pair
      localparam int LOW_POSITION = INVERSE ? pair : (pair < 8 ? 2 * pair : 2 * pair + 1);
      localparam int HIGH_POSITION = INVERSE ? 16 + pair : (pair < 8 ? 2 * pair + 1 : 2 * pair);

      logic write_clk;

      // Taps beyond N/2 are multiplied by zero, but are still given a word of the
      // block so that no never-written flop reaches the engine in simulation.
      logic spare;
      logic write;

      assign spare = 5'(LOW_POSITION % 16) >= 5'((6'd1 << fill_log2_size) >> 1);
      assign write = fill_valid && fill_target == 1'(index) && (fill_pair == 4'(pair) || spare);

      trq_clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(write_clk)
      );

      logic [31:0] low_word;
      logic [31:0] high_word;

      always_ff @(posedge write_clk) begin
        low_word <= ram_rdata[31:0];
        high_word <= ram_rdata[63:32];
      end

      assign bank[index][LOW_POSITION] = low_word;
      assign bank[index][HIGH_POSITION] = high_word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_full[index] <= 1'b0;
      end else if (fill_valid && fill_end && fill_target == 1'(index)) begin
        bank_full[index] <= 1'b1;
      end else if (vector_take && take_bank == 1'(index) && take_column) begin
        bank_full[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_valid && fill_end && fill_target == 1'(index)) begin
        bank_group[index] <= fill_group;
        bank_last_group[index] <= fill_last_group;
        bank_log2_size[index] <= fill_log2_size;
      end
    end
  end

  // vectors out, two per bank
  always_ff @(posedge clk) begin
    if (rst) begin
      take_bank <= 1'b0;
      take_column <= 1'b0;
    end else if (vector_take) begin
      take_column <= !take_column;
      if (take_column) begin
        take_bank <= !take_bank;
      end
    end
  end

  assign vector_valid = bank_full[take_bank];
  assign vector_index = {bank_group[take_bank], take_column};
  assign vector_last = bank_last_group[take_bank] && take_column;

  // The size goes to the mirror choice ahead of the operand adders, so it is
  // registered, from the bank that the take will point at next.
  logic take_bank_next;
  logic [2:0] take_log2_size;

  always_comb begin
    take_bank_next = take_bank;
    if (rst) begin
      take_bank_next = 1'b0;
    end else if (vector_take && take_column) begin
      take_bank_next = !take_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_end && fill_target == take_bank_next) begin
      take_log2_size <= fill_log2_size;
    end else begin
      take_log2_size <= bank_log2_size[take_bank_next];
    end
  end

  assign vector_log2_size = take_log2_size;

  // The sample multiplexers have one-hot copies of the bank and column choice, one
  // for positions k and 16 + k, because take_bank and take_column alone drove over
  // a thousand select inputs ahead of the engine's operand adders.
  for (genvar pair = 0; pair < 16; pair++) begin : g_take
    logic [3:0] take_select;

    always_ff @(posedge clk) begin
      if (rst) begin
        take_select <= 4'b0001;
      end else if (vector_take) begin
        take_select <= {take_select[2:0], take_select[3]};
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_sample
      localparam int POSITION = 16 * half + pair;

      assign vector_sample[POSITION] = ({16{take_select[0]}} & bank[0][POSITION][15:0])
                                     | ({16{take_select[1]}} & bank[0][POSITION][31:16])
                                     | ({16{take_select[2]}} & bank[1][POSITION][15:0])
                                     | ({16{take_select[3]}} & bank[1][POSITION][31:16]);
    end
  end

endmodule
