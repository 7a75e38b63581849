`timescale 1ns/1ps
// NoC subordinate memory for the lzc_top testbench, with AXI4 rule checks
module lzc_tb_noc_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast);

  localparam int WORDS = 65536;
  localparam longint WINDOW_BYTES = 64'h20_0000;
  localparam int MAX_BURSTS = 32;
  localparam int MAX_DESCRIPTORS = 256;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [255:0] words [0:WORDS-1];

  // Settings from the bench
  int stall_percent = 0;
  bit interleave = 0;
  int response_delay = 0;
  logic [31:0] random_state [0:7];

  // Shaken handshakes: stalls come in gaps of 1 to GAP_LIMIT cycles on every channel, W beats may come
  // before their address, and each write response is held back 0 to RESPONSE_HOLD_LIMIT cycles.
  localparam int GAP_LIMIT = 12;
  localparam int RESPONSE_HOLD_LIMIT = 48;
  localparam int EARLY_BEAT_LIMIT = 32;
  bit shaken = 0;
  int gap_left [0:7];

  // With hold_final, the last write response of each page waits for a release from the bench.
  bit hold_final = 0;
  int final_releases = 0;
  int descriptor_expected_beats [0:MAX_DESCRIPTORS-1];

  // Descriptors, for the address checks and the error injection
  int descriptor_count = 0;
  logic [39:0] descriptor_source [0:MAX_DESCRIPTORS-1];
  logic [39:0] descriptor_destination [0:MAX_DESCRIPTORS-1];
  int descriptor_read_bytes [0:MAX_DESCRIPTORS-1];
  logic [15:0] descriptor_flags [0:MAX_DESCRIPTORS-1];
  bit descriptor_valid [0:MAX_DESCRIPTORS-1];
  bit read_error_given [0:MAX_DESCRIPTORS-1];
  bit write_error_given [0:MAX_DESCRIPTORS-1];
  int descriptor_write_beats [0:MAX_DESCRIPTORS-1];
  int descriptor_write_bursts [0:MAX_DESCRIPTORS-1];
  int descriptor_responses [0:MAX_DESCRIPTORS-1];
  bit flagged_pages_dropped = 0;

  // Outstanding read bursts
  bit read_used [0:MAX_BURSTS-1];
  logic [3:0] read_id [0:MAX_BURSTS-1];
  longint read_address [0:MAX_BURSTS-1];
  int read_length [0:MAX_BURSTS-1];
  int read_beat [0:MAX_BURSTS-1];
  int read_error_beat [0:MAX_BURSTS-1];
  longint read_order [0:MAX_BURSTS-1];
  longint read_sequence = 0;
  int read_current = -1;

  // Accepted write addresses and pending write responses, in order
  logic [3:0] write_id_queue [$];
  longint write_address_queue [$];
  int write_length_queue [$];
  int write_page_queue [$];
  logic [1:0] write_response_queue [$];
  int write_beat = 0;
  logic [255:0] early_data_queue [$];
  logic [31:0] early_strobe_queue [$];
  logic early_last_queue [$];
  logic [3:0] response_id_queue [$];
  logic [1:0] response_code_queue [$];
  bit response_final_queue [$];
  int response_page_queue [$];
  longint response_cycle_queue [$];

  // Activity seen by the bench
  longint cycle = 0;
  longint last_activity = 0;
  int read_bursts_seen = 0;
  int write_beats_seen = 0;

  // Last cycle's view of the manager outputs
  bit reset_before = 0;
  bit checking = 0;
  logic last_arvalid = 0, last_arready = 0, last_awvalid = 0, last_awready = 0, last_wvalid = 0, last_wready = 0;
  logic [3:0] last_arid = 0, last_awid = 0;
  logic [39:0] last_araddr = 0, last_awaddr = 0;
  logic [7:0] last_arlen = 0, last_awlen = 0;
  logic [255:0] last_wdata = 0;
  logic [31:0] last_wstrb = 0;
  logic last_wlast = 0;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    for (int i = 0; i < WORDS; i++) words[i] = 0;
    for (int i = 0; i < MAX_BURSTS; i++) read_used[i] = 0;
    for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
      descriptor_valid[i] = 0;
      read_error_given[i] = 0;
      write_error_given[i] = 0;
      descriptor_write_beats[i] = 0;
      descriptor_write_bursts[i] = 0;
      descriptor_responses[i] = 0;
      descriptor_expected_beats[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      random_state[i] = 32'h1234_5678 + i;
      gap_left[i] = 0;
    end
  end

  function automatic void fail(input string text);
    $display("BENCH FAIL noc: %s (time %0.3f ns, core cycle %0d)", text, $realtime, cycle);
    $finish;
  endfunction

  // Setup
  task automatic load(input string path);
    $readmemh(path, words);
  endtask

  task automatic configure(input int stalls, input bit interleaved, input int seed);
    stall_percent = stalls;
    interleave = interleaved;
    for (int i = 0; i < 8; i++) random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
  endtask

  task automatic add_descriptor(input logic [39:0] source, input logic [39:0] destination, input int read_bytes,
                                input logic [15:0] flags, input bit valid);
    descriptor_source[descriptor_count] = source;
    descriptor_destination[descriptor_count] = destination;
    descriptor_read_bytes[descriptor_count] = read_bytes;
    descriptor_flags[descriptor_count] = flags;
    descriptor_valid[descriptor_count] = valid;
    descriptor_count++;
  endtask

  // Pages pushed before a core reset are gone after it, so their addresses become illegal.
  task automatic drop_flagged_pages();
    flagged_pages_dropped = 1;
  endtask

  // xorshift32, one stream for each channel
  function automatic int unsigned next_random(input int channel);
    logic [31:0] x;
    x = random_state[channel];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[channel] = x;
    return x;
  endfunction

  function automatic bit stall(input int channel);
    if (stall_percent == 0) return 0;
    if (!shaken) return (next_random(channel) % 100) < stall_percent;
    if (gap_left[channel] > 0) begin
      gap_left[channel]--;
      return 1;
    end
    if ((next_random(channel) % 100) >= stall_percent / 3) return 0;
    gap_left[channel] = next_random(channel) % GAP_LIMIT;
    return 1;
  endfunction

  function automatic int find_page(input longint address, input int bytes, input bit write);
    for (int i = 0; i < descriptor_count; i++) begin
      longint start;
      longint size;
      if (!descriptor_valid[i]) continue;
      if (flagged_pages_dropped && descriptor_flags[i][3]) continue;
      start = write ? longint'(descriptor_destination[i]) : longint'(descriptor_source[i]);
      size = write ? 4096 : descriptor_read_bytes[i];
      if (address >= start && address + bytes <= start + size) return i;
    end
    return -1;
  endfunction

  function automatic void check_burst(input string channel, input logic [3:0] id, input logic [39:0] address,
                                      input logic [7:0] length);
    longint bytes;
    bytes = (longint'(length) + 1) * 32;
    if (id > 3) fail($sformatf("%s id %0d is not a lane", channel, id));
    if (length > 15) fail($sformatf("%s burst at 0x%0h has %0d beats", channel, address, length + 1));
    if (address[4:0] != 0) fail($sformatf("%s address 0x%0h is not 32-byte aligned", channel, address));
    if (longint'(address) + bytes > WINDOW_BYTES)
      fail($sformatf("%s burst at 0x%0h of %0d beats leaves the memory window", channel, address, length + 1));
    if (longint'(address[11:0]) + bytes > 4096)
      fail($sformatf("%s burst at 0x%0h of %0d beats crosses a 4 KB boundary", channel, address, length + 1));
  endfunction

  function automatic bit final_response_held();
    return hold_final && !bvalid && response_id_queue.size() != 0 && response_final_queue[0] && final_releases == 0;
  endfunction

  function automatic bit reads_pending();
    for (int i = 0; i < MAX_BURSTS; i++) if (read_used[i]) return 1;
    return 0;
  endfunction

  function automatic bit busy();
    return reads_pending() || write_id_queue.size() != 0 || response_id_queue.size() != 0 || rvalid || bvalid ||
           early_data_queue.size() != 0;
  endfunction

  // Oldest burst of one ID, or of all IDs for id = -1
  function automatic int oldest_burst(input int id);
    int best;
    best = -1;
    for (int i = 0; i < MAX_BURSTS; i++)
      if (read_used[i] && (id < 0 || read_id[i] == id) && (best < 0 || read_order[i] < read_order[best])) best = i;
    return best;
  endfunction

  function automatic int choose_burst();
    int choices [$];
    if (!interleave) return read_current >= 0 ? read_current : oldest_burst(-1);
    for (int id = 0; id < 4; id++) if (oldest_burst(id) >= 0) choices.push_back(oldest_burst(id));
    if (choices.size() == 0) return -1;
    return choices[next_random(4) % choices.size()];
  endfunction

  function automatic void clear();
    for (int i = 0; i < MAX_BURSTS; i++) read_used[i] = 0;
    read_current = -1;
    write_id_queue.delete();
    write_address_queue.delete();
    write_length_queue.delete();
    write_page_queue.delete();
    write_response_queue.delete();
    response_id_queue.delete();
    response_code_queue.delete();
    response_page_queue.delete();
    response_cycle_queue.delete();
    response_final_queue.delete();
    early_data_queue.delete();
    early_strobe_queue.delete();
    early_last_queue.delete();
    write_beat = 0;
  endfunction

  // One W beat against the oldest write address
  function automatic void take_beat(input logic [255:0] data, input logic [31:0] strobes, input logic last);
    longint address;
    bit final_beat;
    address = write_address_queue[0] + 32 * write_beat;
    final_beat = write_beat == write_length_queue[0] - 1;
    if (last != final_beat)
      fail($sformatf("wlast %0b on beat %0d of a %0d-beat burst at 0x%0h", last, write_beat, write_length_queue[0],
                     write_address_queue[0]));
    if (!final_beat && strobes != '1)
      fail($sformatf("strobes 0x%08h on beat %0d of a %0d-beat burst at 0x%0h", strobes, write_beat,
                     write_length_queue[0], write_address_queue[0]));
    if (strobes == 0 || (strobes & (strobes + 32'd1)) != 0)
      fail($sformatf("strobes 0x%08h at 0x%0h are not a run of bytes from byte 0", strobes, address));
    for (int b = 0; b < 32; b++)
      if (strobes[b]) words[address >> 5][8*b +: 8] = data[8*b +: 8];
    write_beat++;
    write_beats_seen++;
    descriptor_write_beats[write_page_queue[0]]++;
    if (final_beat) begin
      response_id_queue.push_back(write_id_queue[0]);
      response_code_queue.push_back(write_response_queue[0]);
      response_page_queue.push_back(write_page_queue[0]);
      response_cycle_queue.push_back(cycle + response_delay + (shaken ? next_random(6) % RESPONSE_HOLD_LIMIT : 0));
      response_final_queue.push_back(descriptor_expected_beats[write_page_queue[0]] != 0 &&
                                     descriptor_write_beats[write_page_queue[0]] == descriptor_expected_beats[write_page_queue[0]]);
      void'(write_id_queue.pop_front());
      void'(write_address_queue.pop_front());
      void'(write_length_queue.pop_front());
      void'(write_page_queue.pop_front());
      void'(write_response_queue.pop_front());
      write_beat = 0;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Outputs and readies of the manager stay low while the core is in reset
    if (checking && reset_before && (arvalid || awvalid || wvalid || rready || bready))
      fail($sformatf("manager drives arvalid %0b awvalid %0b wvalid %0b rready %0b bready %0b during reset",
                     arvalid, awvalid, wvalid, rready, bready));

    // Reset: the link resets with the core
    if (!rst_n) begin
      clear();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      checking = 1;
    end else if (checking) begin

      // Stable while valid and not ready
      if (!reset_before && last_arvalid && !last_arready &&
          (!arvalid || arid != last_arid || araddr != last_araddr || arlen != last_arlen))
        fail($sformatf("AR changed before it was taken: id %0d address 0x%0h len %0d", last_arid, last_araddr, last_arlen));
      if (!reset_before && last_awvalid && !last_awready &&
          (!awvalid || awid != last_awid || awaddr != last_awaddr || awlen != last_awlen))
        fail($sformatf("AW changed before it was taken: id %0d address 0x%0h len %0d", last_awid, last_awaddr, last_awlen));
      if (!reset_before && last_wvalid && !last_wready &&
          (!wvalid || wdata != last_wdata || wstrb != last_wstrb || wlast != last_wlast))
        fail("W changed before it was taken");

      // Read address
      if (arvalid && arready) begin
        int slot;
        int page;
        check_burst("AR", arid, araddr, arlen);
        page = find_page(longint'(araddr), (int'(arlen) + 1) * 32, 0);
        if (page < 0)
          fail($sformatf("AR id %0d at 0x%0h of %0d beats is not inside the source of any valid descriptor",
                         arid, araddr, arlen + 1));
        slot = -1;
        for (int i = 0; i < MAX_BURSTS; i++) if (!read_used[i] && slot < 0) slot = i;
        if (slot < 0) fail("more read bursts outstanding than the memory model holds");
        read_used[slot] = 1;
        read_id[slot] = arid;
        read_address[slot] = longint'(araddr);
        read_length[slot] = int'(arlen) + 1;
        read_beat[slot] = 0;
        read_error_beat[slot] = -1;
        read_order[slot] = read_sequence++;
        if (descriptor_flags[page][0] && !read_error_given[page]) begin
          read_error_beat[slot] = read_length[slot] / 2;
          read_error_given[page] = 1;
        end
        read_bursts_seen++;
        last_activity = cycle;
      end

      // Read data
      if (rvalid && rready) begin
        read_beat[read_current]++;
        if (read_beat[read_current] == read_length[read_current]) begin
          read_used[read_current] = 0;
          read_current = -1;
        end
        last_activity = cycle;
      end
      if (!rvalid || rready) begin
        int slot;
        slot = choose_burst();
        if (slot >= 0 && !stall(0)) begin
          longint address;
          address = read_address[slot] + 32 * read_beat[slot];
          read_current = slot;
          rvalid <= 1;
          rid <= read_id[slot];
          rdata <= words[address >> 5];
          rresp <= read_beat[slot] == read_error_beat[slot] ? SLVERR : 2'b00;
          rlast <= read_beat[slot] == read_length[slot] - 1;
        end else begin
          if (!interleave && slot >= 0) read_current = slot;
          else read_current = -1;
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // Write address
      if (awvalid && awready) begin
        int page;
        check_burst("AW", awid, awaddr, awlen);
        page = find_page(longint'(awaddr), (int'(awlen) + 1) * 32, 1);
        if (page < 0)
          fail($sformatf("AW id %0d at 0x%0h of %0d beats is not inside the destination of any valid descriptor",
                         awid, awaddr, awlen + 1));
        write_id_queue.push_back(awid);
        write_address_queue.push_back(longint'(awaddr));
        write_length_queue.push_back(int'(awlen) + 1);
        write_page_queue.push_back(page);
        descriptor_write_bursts[page]++;
        if (descriptor_flags[page][1] && !write_error_given[page]) begin
          write_response_queue.push_back(SLVERR);
          write_error_given[page] = 1;
        end else begin
          write_response_queue.push_back(2'b00);
        end
        last_activity = cycle;
      end

      // Write data. Beats taken before their address wait for it, in order.
      if (wvalid && wready) begin
        early_data_queue.push_back(wdata);
        early_strobe_queue.push_back(wstrb);
        early_last_queue.push_back(wlast);
        last_activity = cycle;
      end
      while (early_data_queue.size() != 0 && write_address_queue.size() != 0) begin
        take_beat(early_data_queue[0], early_strobe_queue[0], early_last_queue[0]);
        void'(early_data_queue.pop_front());
        void'(early_strobe_queue.pop_front());
        void'(early_last_queue.pop_front());
      end

      // Write response
      if (bvalid && bready) begin
        descriptor_responses[response_page_queue[0]]++;
        void'(response_id_queue.pop_front());
        void'(response_code_queue.pop_front());
        void'(response_page_queue.pop_front());
        void'(response_cycle_queue.pop_front());
        void'(response_final_queue.pop_front());
        last_activity = cycle;
      end
      if (!bvalid || bready) begin
        if (response_id_queue.size() != 0 && cycle >= response_cycle_queue[0] && !stall(1) &&
            !(hold_final && response_final_queue[0] && final_releases == 0)) begin
          if (hold_final && response_final_queue[0]) final_releases--;
          bvalid <= 1;
          bid <= response_id_queue[0];
          bresp <= response_code_queue[0];
        end else begin
          bvalid <= 0;
        end
      end

      // Readies for the next cycle
      arready <= !stall(2);
      awready <= write_id_queue.size() < 4 && !stall(3);
      if (shaken) wready <= early_data_queue.size() < EARLY_BEAT_LIMIT && !stall(5);
      else wready <= write_id_queue.size() != 0 && !stall(3);
    end

    reset_before = !rst_n;
    last_arvalid = arvalid;
    last_arready = arready;
    last_arid = arid;
    last_araddr = araddr;
    last_arlen = arlen;
    last_awvalid = awvalid;
    last_awready = awready;
    last_awid = awid;
    last_awaddr = awaddr;
    last_awlen = awlen;
    last_wvalid = wvalid;
    last_wready = wready;
    last_wdata = wdata;
    last_wstrb = wstrb;
    last_wlast = wlast;
  end

endmodule
