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

  // a map followed by the transposition, which rotates the index bits
  function automatic bit_map_t compose(bit_map_t map, logic [2:0] log2_size);
    bit_map_t result;
    logic [3:0] width;
    logic [3:0] shift;
    logic [3:0] source;
    width = {log2_size, 1'b0} - 4'd2;
    shift = {1'b0, log2_size} - 4'd2;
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

  function automatic logic [4:0] position_of(logic [4:0] element, logic [2:0] log2_size);
    logic [4:0] last;
    last = 5'((6'd1 << log2_size) - 6'd1);
    if (INVERSE) begin
      return {element[0], element[4:1]};
    end
    if (element[4:0] < 5'((6'd1 << log2_size) >> 1)) begin
      return element;
    end
    return 5'd16 + (last - element);
  endfunction

  // Write queue. Words are held inverted up to the SRAM, because the scan flops
  // have only an inverted output and a true copy would cost an inverter per bit.
  logic [63:0] queue_word [QUEUE_DEPTH];
  logic [7:0] queue_index [QUEUE_DEPTH];
  logic [2:0] queue_log2_size [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [QUEUE_BITS - 1:0] queue_head;
  logic [QUEUE_BITS - 1:0] queue_tail;
  logic queue_pop;

  // a clock gate per entry, which keeps a hold choice off every bit
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    trq_clock_gate u_gate (
      .clk(clk),
      .enable(push_valid && queue_tail == QUEUE_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_word[entry] <= ~push_word;
      queue_index[entry] <= push_index;
      queue_log2_size[entry] <= push_log2_size;
      queue_last[entry] <= push_last;
    end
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
        queue_head <= queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + 4'(push_valid) - 4'(queue_pop);
    end
  end

  // Placement. Addresses are a bit permutation of an index, XORed with a
  // constant first. A 32x32 block is written over the read order of the blocks
  // before it (the frame); its own read order becomes the next frame. Smaller
  // blocks take aligned windows of the frame in turn, laid out in their read
  // order, so the next 32x32 block can reuse the frame in the order it is freed.
  bit_map_t frame_map;
  logic [7:0] frame_flip;
  logic [8:0] extent;
  logic place_first;

  bit_map_t block_map;
  logic [7:0] block_flip;
  logic block_big;
  logic [2:0] block_log2_size;

  bit_map_t place_map;
  logic [7:0] place_flip;
  logic place_big;
  logic [8:0] place_base;
  logic [8:0] place_words;
  logic [7:0] place_address;
  logic [2:0] head_log2_size;
  logic [7:0] head_index;

  assign head_log2_size = queue_log2_size[queue_head];
  assign head_index = queue_index[queue_head];

  function automatic logic [7:0] rotate_right(logic [7:0] value, logic [2:0] log2_size);
    logic [7:0] result;
    logic [3:0] width;
    logic [3:0] shift;
    width = {log2_size, 1'b0} - 4'd2;
    shift = {1'b0, log2_size} - 4'd2;
    result = value;
    for (int position = 0; position < 8; position++) begin
      if (4'(position) < width) begin
        result[position] = value[(4'(position) + shift < width) ? 3'(4'(position) + shift)
                                                                 : 3'(4'(position) + shift - width)];
      end
    end
    return result;
  endfunction

  always_comb begin
    logic [8:0] aligned;
    place_big = head_log2_size == 3'd5;
    place_words = 9'd1 << ({head_log2_size, 1'b0} - 4'd2);
    aligned = (extent + place_words - 9'd1) & ~(place_words - 9'd1);
    if (place_big) begin
      if (extent == 9'd0 || extent > 9'd128) begin
        place_base = 9'd0;
      end else if (extent > 9'd64) begin
        place_base = 9'd128;
      end else begin
        place_base = 9'd64;
      end
    end else if (aligned + place_words > 9'd256) begin
      place_base = 9'd0;
    end else begin
      place_base = aligned;
    end
    if (place_first) begin
      place_map = frame_map;
      place_flip = frame_flip ^ place_base[7:0];
    end else begin
      place_map = block_map;
      place_flip = block_flip;
    end
    if (place_first ? place_big : block_big) begin
      place_address = permute(place_map, head_index ^ place_flip);
    end else begin
      place_address = permute(place_map, rotate_right(head_index, head_log2_size) ^ place_flip);
    end
  end

  // write stage, one word with its address waiting for the port
  logic stage_valid;
  logic [63:0] stage_word;
  logic [7:0] stage_address;
  logic stage_first;
  logic stage_load;

  // blocks being written or written, and not yet read out; a block is read as
  // soon as the words of a group are in, so its first reads may come before its
  // last writes
  bit_map_t read_map [4];
  logic [7:0] read_flip [4];
  logic read_big [4];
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
  logic [4:0] read_element;
  logic [2:0] read_group;
  logic read_group_end;
  logic read_block_end;

  assign read_size = read_log2_size[read_head];
  assign read_element = read_step[4:0] & 5'((6'd1 << read_size) - 6'd1);
  assign read_group = 3'(read_step >> read_size);
  assign read_group_end = read_element == 5'((6'd1 << read_size) - 6'd1);
  assign read_block_end = {1'b0, read_step} == head_words - 9'd1;
  assign read_request = read_address_valid && !bank_full[fill_bank] && busy[read_address];

  // The read address is registered, with the next step's address worked out
  // from registers a cycle ahead, to keep the map logic off the SRAM inputs.
  logic read_address_valid;
  logic [1:0] next_head;
  logic [7:0] next_step;
  logic next_valid;

  function automatic logic [7:0] address_of(bit_map_t map, logic [7:0] flip, logic big, logic [7:0] step);
    return permute(map, (big ? {step[4:0], step[7:5]} : step) ^ flip);
  endfunction

  always_comb begin
    next_head = read_head;
    next_step = read_step;
    next_valid = block_count != 0;
    if (grant_read) begin
      if (read_block_end) begin
        next_head = read_head + 2'd1;
        next_step = 8'd0;
        next_valid = block_count > 3'd1;
      end else begin
        next_step = read_step + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address_valid <= 1'b0;
    end else begin
      read_address_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address_of(read_map[next_head], read_flip[next_head], read_big[next_head], next_step);
  end

  // port arbitration, alternating when both ask
  // Reads fill a whole bank at a time, so a fixed read priority would hold
  // first-pass writes off for N cycles and starve the engine.
  logic last_was_read;
  logic grant_write;
  logic grant_read;

  always_comb begin
    grant_write = write_request && (!read_request || last_was_read);
    grant_read = read_request && !grant_write;
  end

  assign queue_pop = stage_load;
  assign stage_load = queue_count != 0 && (!stage_valid || grant_write);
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

  always_ff @(posedge stage_clk) begin
    stage_word <= queue_word[queue_head];
    stage_address <= place_address;
    stage_first <= place_first;
  end

  // A word's address stays busy from its write until its read. The map is held
  // as its complement, which spares an inverter behind each scan flop.
  logic [255:0] free;

  assign busy = ~free;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end else begin
      for (int address = 0; address < 256; address++) begin
        if (ram_ce && ram_addr == 8'(address)) begin
          free[address] <= !ram_we;
        end
      end
    end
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

      if (stage_load) begin
        place_first <= queue_last[queue_head];
      end
      if (stage_load && place_first) begin
        if (place_big) begin
          frame_map <= compose(frame_map, 3'd5);
          frame_flip <= {place_flip[2:0], place_flip[7:3]};
          extent <= '0;
        end else begin
          extent <= place_base + place_words;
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
    .enable(stage_load && place_first),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_map <= place_map;
    block_flip <= place_flip;
    block_big <= place_big;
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

    always_ff @(posedge read_clk) begin
      read_map[entry] <= block_map;
      read_flip[entry] <= block_flip;
      read_big[entry] <= block_big;
      read_log2_size[entry] <= block_log2_size;
    end
  end

  // fill pipeline, read data lands a cycle after the access
  logic fill_valid;
  logic fill_target;
  logic [4:0] fill_position;
  logic [4:0] fill_element;
  logic fill_end;
  logic [2:0] fill_group;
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
    fill_position <= position_of(read_element, read_size);
    fill_element <= read_element;
    fill_end <= read_group_end;
    fill_group <= read_group;
    fill_last_group <= read_block_end;
    fill_log2_size <= read_size;
  end

  // banks
  logic [63:0] bank [2][32];
  logic [2:0] bank_group [2];
  logic bank_last_group [2];
  logic [2:0] bank_log2_size [2];
  logic take_bank;
  logic [1:0] take_vector;

  for (genvar index = 0; index < 2; index++) begin : g_bank
    for (genvar position = 0; position < 32; position++) begin : g_position
      logic write_clk;

      // Taps beyond N/2 are multiplied by zero, but are still given a word of the
      // block so that no never-written flop reaches the engine in simulation.
      logic spare;
      logic write;

      assign spare = 5'(position % 16) >= 5'((6'd1 << fill_log2_size) >> 1)
                     && (5'(position) & 5'((6'd1 << fill_log2_size) - 6'd1)) == fill_element;
      assign write = fill_valid && fill_target == 1'(index) && (fill_position == 5'(position) || spare);

      trq_clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(write_clk)
      );

      logic [63:0] word;

      always_ff @(posedge write_clk) begin
        word <= ram_rdata;
      end

      assign bank[index][position] = word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_full[index] <= 1'b0;
      end else if (fill_valid && fill_end && fill_target == 1'(index)) begin
        bank_full[index] <= 1'b1;
      end else if (vector_take && take_bank == 1'(index) && take_vector == 2'd3) begin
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

  // vectors out, four per bank
  always_ff @(posedge clk) begin
    if (rst) begin
      take_bank <= 1'b0;
      take_vector <= '0;
    end else if (vector_take) begin
      take_vector <= take_vector + 2'd1;
      if (take_vector == 2'd3) begin
        take_bank <= !take_bank;
      end
    end
  end

  assign vector_valid = bank_full[take_bank];
  assign vector_index = {bank_group[take_bank], take_vector};
  assign vector_last = bank_last_group[take_bank] && take_vector == 2'd3;
  assign vector_log2_size = bank_log2_size[take_bank];

  for (genvar position = 0; position < 32; position++) begin : g_sample
    assign vector_sample[position] = bank[take_bank][position][16 * take_vector +: 16];
  end

endmodule
