module mce_frame_store (
  input  logic        clk,

  // write side, watched at the write-back port
  input  logic [63:0] wb_data,
  input  logic        wb_first,
  input  logic        wb_frame,
  input  logic [3:0]  wb_tag,
  input  logic        wb_valid,
  input  logic        wb_ready,

  // read side, driving the prior port
  output logic [63:0] prior_data,
  output logic        prior_first,
  output logic        prior_frame,
  output logic [3:0]  prior_tag,
  output logic        prior_valid,
  input  logic        prior_ready,

  // settings from the bench
  input  int unsigned latency,          // cycles from a read to its word being offered
  input  int unsigned stall_percent,    // chance that an offer is held back one more cycle
  input  int unsigned end_words,        // last words of a stripe that come starved
  input  int unsigned end_spacing,      // cycles between taking one of those words and offering the next
  input  int unsigned seed,
  input  logic        scripted,         // offer the loaded script instead of the write-back words
  input  logic        restarting,       // stop when the block takes nothing, and answer after the latency
  input  logic        paced,            // one word every two cycles, with the waits of load_waits
  input  int unsigned taken_writes,     // write-back words taken so far, for the script

  output int unsigned stored_words,
  output int unsigned offered_words,
  output int unsigned taken_words,
  output int unsigned dropped_words
);

  localparam int STORE_SIZE = 1 << 17;
  localparam int QUEUE_SIZE = 1 << 12;
  localparam int STOP_CYCLES = 8;       // cycles without a word taken after which a restarting store stops
  localparam int WORD_SPACING = 2;      // cycles from one offer of a restarting store to the next

  // STORE: every word taken at the write-back port, {tag, frame mark, stripe mark, data}
  logic [69:0] store [STORE_SIZE];
  int unsigned read_pointer;             // next stored word to read

  // SCRIPTED STREAM: {source write-back index, tag, frame mark, stripe mark, data}
  logic [95:0] script [STORE_SIZE];
  int unsigned script_words;

  // READ PIPELINE
  logic [69:0] queue_word [QUEUE_SIZE];
  longint      queue_due [QUEUE_SIZE];
  logic        queue_starved [QUEUE_SIZE];   // one of the last words of a stripe
  logic        queue_boundary [QUEUE_SIZE];  // first word of the stripe after them
  int unsigned queue_head;
  int unsigned queue_tail;
  longint      cycle;
  int unsigned random_state;
  int unsigned junk_state;
  longint      last_taken;
  int unsigned boundaries;
  bit          started = 1'b0;

  // PACED STORE: before stored word wait_index[k] it waits wait_cycles[k] from the first cycle in which prior_ready
  // is high once the word before has been taken
  localparam int WAIT_SIZE = 64;
  int unsigned wait_index [WAIT_SIZE];
  int unsigned wait_cycles [WAIT_SIZE];
  int unsigned wait_total;
  int unsigned wait_next;
  longint      wait_from;
  longint      wait_start [WAIT_SIZE];    // cycle from which each wait counted, for the bench

  // RESTARTING STORE
  logic        stopped;
  longint      resume_cycle;            // cycle of the next offer after a stop, or -1 before prior_ready is high
  longint      last_offer;
  int unsigned idle_cycles;             // cycles since a word was taken
  int unsigned resumes;                 // offers taken up again after a stop

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned next_junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  // marks of the stored or scripted word at an index, if it is there yet
  function automatic logic [1:0] marks_at(input int unsigned index);
    if (scripted) begin
      return index < script_words ? script[index][65:64] : 2'b00;
    end
    return index < stored_words ? store[index][65:64] : 2'b00;
  endfunction

  // A word is starved when the next stripe of the same frame starts within end_words words.
  function automatic logic starved_at(input int unsigned index);
    for (int unsigned k = 1; k <= end_words; k++) begin
      if (marks_at(index + k) == 2'b01) return 1'b1;
      if (marks_at(index + k) != 2'b00) return 1'b0;
    end
    return 1'b0;
  endfunction

  task automatic load_script(input string path, output int unsigned words);
    for (int i = 0; i < STORE_SIZE; i++) begin
      script[i] = '1;
    end
    $readmemh(path, script);
    script_words = 0;
    while (script_words < STORE_SIZE && script[script_words] != '1) begin
      script_words = script_words + 1;
    end
    words = script_words;
  endtask

  // {reading frame[7:0], stored word index[31:0], cycles[23:0]} a line
  task automatic load_waits(input string path);
    logic [63:0] entry [WAIT_SIZE];
    for (int i = 0; i < WAIT_SIZE; i++) entry[i] = '1;
    $readmemh(path, entry);
    wait_total = 0;
    while (wait_total < WAIT_SIZE && entry[wait_total] != '1) begin
      wait_index[wait_total] = entry[wait_total][55:24];
      wait_cycles[wait_total] = entry[wait_total][23:0];
      wait_start[wait_total] = -1;
      wait_total = wait_total + 1;
    end
  endtask

  // A new case of the same run starts from an empty store, while the block is in reset.
  function automatic void restart();
    stored_words = 0;
    offered_words = 0;
    taken_words = 0;
    dropped_words = 0;
    script_words = 0;
    read_pointer = 0;
    queue_head = 0;
    queue_tail = 0;
    last_taken = 0;
    boundaries = 0;
    prior_valid = 1'b0;
    stopped = 1'b1;
    resume_cycle = -1;
    last_offer = -WORD_SPACING;
    idle_cycles = 0;
    resumes = 0;
    wait_total = 0;
    wait_next = 0;
    wait_from = -1;
  endfunction

  // The bench calls this once, before it loads its first case. An initial block of the model's own would run
  // in either order with the bench's loader at time 0, and clear a script loaded before it.
  function automatic void start();
    restart();
    cycle = 0;
    random_state = 32'h1234_5678;
    junk_state = 32'h8765_4321;
    prior_data = '0;
    prior_first = 1'b0;
    prior_frame = 1'b0;
    prior_tag = '0;
    started = 1'b1;
  endfunction

  always @(posedge clk) begin
    logic        taken;
    int unsigned in_flight;
    logic [95:0] entry;
    logic [69:0] word;
    logic        head_ready;

    if (!started) begin
      $fatal(1, "frame store clocked before the bench started it");
    end
    if (cycle == 0) begin
      random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
      if (random_state == 0) begin
        random_state = 1;
      end
      junk_state = seed * 32'h85eb_ca6b + 32'h1b87_3593;
      if (junk_state == 0) begin
        junk_state = 1;
      end
    end
    cycle = cycle + 1;

    // WRITE
    // A frame mark with tag 0 comes from a block that has been reset: every frame still queued for reading is
    // dropped, the words already read among them too, except a word that is on the port.
    if (wb_valid && wb_ready && stored_words < STORE_SIZE) begin
      if (!scripted && wb_frame && wb_tag == 4'd0) begin
        dropped_words = dropped_words + (stored_words - read_pointer) + (queue_tail - queue_head);
        read_pointer = stored_words;
        queue_head = queue_tail;
      end
      store[stored_words] = {wb_tag, wb_frame, wb_first, wb_data};
      stored_words = stored_words + 1;
    end

    // OFFER
    // The last words of a stripe come starved when another stripe of the frame follows, and that stripe's first
    // word then follows the last of them after 0 to 4 cycles, a different spacing at each boundary. Between words
    // the bus carries junk, as a real one does.
    taken = prior_valid && prior_ready;
    if (taken) begin
      taken_words = taken_words + 1;
      last_taken = cycle;
    end
    if (restarting) begin
      offer_restarting(taken);
    end else if (paced) begin
      offer_paced(taken);
    end else if (taken || !prior_valid) begin
      head_ready = queue_head != queue_tail && queue_due[queue_head % QUEUE_SIZE] <= cycle;
      if (head_ready && queue_boundary[queue_head % QUEUE_SIZE]) begin
        head_ready = cycle - last_taken >= longint'(boundaries % 5);
      end else if (head_ready && queue_starved[queue_head % QUEUE_SIZE]) begin
        head_ready = cycle - last_taken >= longint'(end_spacing);
      end else if (head_ready) begin
        head_ready = next_random() % 100 >= stall_percent;
      end
      if (head_ready) begin
        if (queue_boundary[queue_head % QUEUE_SIZE]) begin
          boundaries = boundaries + 1;
        end
        word = queue_word[queue_head % QUEUE_SIZE];
        queue_head = queue_head + 1;
        offer(word);
      end else begin
        offer_junk();
      end
    end

    // READ
    // A read is issued only while the block is ready, and at most latency / 2 + 4 words are read and not yet
    // taken, so a long latency shows wherever the stream restarts.
    in_flight = (queue_tail - queue_head) + ((prior_valid && !taken) ? 1 : 0);
    if (!restarting && !paced && prior_ready && in_flight < latency / 2 + 4) begin
      if (scripted) begin
        entry = script[read_pointer];
        if (read_pointer < script_words && entry[95:70] < taken_writes) begin
          push_word(entry[69:0]);
        end
      end else if (read_pointer < stored_words) begin
        push_word(store[read_pointer]);
      end
    end
  end

  // A restarting store offers the stored words one every two cycles. Once the block has taken nothing for 8
  // cycles it withdraws the word on the port, and offers it again the latency after the first cycle in which
  // prior_ready is high with a word to offer.
  task automatic offer_restarting(input logic taken);
    if (taken) idle_cycles = 0;
    else if (!stopped) idle_cycles = idle_cycles + 1;
    if (!stopped && idle_cycles >= STOP_CYCLES) begin
      stopped = 1'b1;
      resume_cycle = -1;
      if (prior_valid && !taken) read_pointer = read_pointer - 1;
    end
    if (stopped && resume_cycle < 0 && prior_ready && read_pointer < stored_words) begin
      resume_cycle = cycle + longint'(latency);
    end
    if (stopped && resume_cycle >= 0 && cycle >= resume_cycle) begin
      stopped = 1'b0;
      idle_cycles = 0;
      resumes = resumes + 1;
    end
    if (stopped || taken || !prior_valid) begin
      if (!stopped && read_pointer < stored_words && cycle >= last_offer + WORD_SPACING) begin
        offer(store[read_pointer]);
        read_pointer = read_pointer + 1;
        last_offer = cycle;
      end else begin
        offer_junk();
      end
    end
  endtask

  // A paced store offers the stored words one every two cycles, each as soon as the word before has been taken,
  // but for its waits.
  task automatic offer_paced(input logic taken);
    logic go;
    if (taken || !prior_valid) begin
      go = read_pointer < stored_words && cycle >= last_offer + WORD_SPACING;
      if (go && wait_next < wait_total && wait_index[wait_next] == read_pointer) begin
        if (wait_from < 0 && prior_ready) begin
          wait_from = cycle;
          wait_start[wait_next] = cycle;
        end
        go = wait_from >= 0 && cycle >= wait_from + longint'(wait_cycles[wait_next]);
        if (go) begin
          wait_next = wait_next + 1;
          wait_from = -1;
        end
      end
      if (go) begin
        offer(store[read_pointer]);
        read_pointer = read_pointer + 1;
        last_offer = cycle;
      end else begin
        offer_junk();
      end
    end
  endtask

  task automatic offer(input logic [69:0] word);
    prior_valid <= 1'b1;
    prior_tag <= word[69:66];
    prior_frame <= word[65];
    prior_first <= word[64];
    prior_data <= word[63:0];
    offered_words = offered_words + 1;
  endtask

  task automatic offer_junk();
    prior_valid <= 1'b0;
    prior_tag <= 4'(next_junk());
    prior_frame <= next_junk() % 2 == 1;
    prior_first <= next_junk() % 2 == 1;
    prior_data <= {next_junk(), next_junk()};
  endtask

  task automatic push_word(input logic [69:0] word);
    queue_word[queue_tail % QUEUE_SIZE] = word;
    queue_due[queue_tail % QUEUE_SIZE] = cycle + longint'(latency);
    queue_starved[queue_tail % QUEUE_SIZE] = end_words != 0 && starved_at(read_pointer);
    queue_boundary[queue_tail % QUEUE_SIZE] = end_words != 0 && word[65:64] == 2'b01 && read_pointer != 0
                                             && starved_at(read_pointer - 1);
    queue_tail = queue_tail + 1;
    read_pointer = read_pointer + 1;
  endtask

endmodule
