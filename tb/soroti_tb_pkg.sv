package soroti_tb_pkg;
  import soroti_model_pkg::*;

  // run state
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  real clk_period = 8.695;
  bit chip_in_reset = 1;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // tile words waiting for the sender, whole packets only
  typedef struct {
    word_t word;
    int packet;
    bit last;
    bit from_store;
  } tile_word_t;

  tile_word_t tile_queue[$];
  int next_packet = 1;
  int last_packet_sent = 0;
  int store_packets_pushed = 0;
  int store_packets_sent = 0;
  longint tile_words_sent = 0;

  // sender behaviour
  int sender_reaction = 4;
  bit sender_random_reaction = 0;
  int sender_gap = 0;
  bit sender_hold = 0;
  bit sender_ignores_afull = 0;
  bit sender_first_word = 0;
  realtime sender_first_word_time = 0;
  bit sender_filler = 0;
  longint filler_words_sent = 0;

  function automatic void push_packet(word_t words[$], bit from_store = 0);
    foreach (words[i]) begin
      tile_word_t entry;
      entry.word = words[i];
      entry.packet = next_packet;
      entry.last = (i == words.size() - 1);
      entry.from_store = from_store;
      tile_queue.push_back(entry);
    end
    next_packet++;
    if (from_store)
      store_packets_pushed++;
  endfunction

  // requests taken by the receiver, for the store
  typedef struct {
    int station;
    int slot;
    int column_block;
    int row_pair;
    int epoch;
    realtime at;
    longint taken_cycle;
    bit store_idle;
  } request_t;

  request_t store_requests[$];
  request_t station_requests[4][$];

  // slots named since a page start from an idle station, while some slot is still empty
  bit fresh_page[4] = '{0, 0, 0, 0};
  bit [7:0] page_slots[4];
  int image_epoch[4] = '{0, 0, 0, 0};
  bit slot_waiting[4][8];
  int requests_taken[4] = '{0, 0, 0, 0};
  longint beats_taken = 0;
  longint beats_presented = 0;
  real store_latency_ns = 2000.0;
  int ready_percent = 100;
  bit receiver_hold_mid_request = 0;
  // chance in 1,000 at each REQ_CLK edge that the store starts to hold READY low while it has twelve
  // requests or more outstanding
  int ready_low_backlog_permille = 0;
  int beam_detect_generation[4] = '{0, 0, 0, 0};

  function automatic int store_backlog();
    return store_requests.size() + store_packets_pushed - store_packets_sent;
  endfunction

  function automatic void reset_traffic();
    tile_queue.delete();
    store_requests.delete();
    foreach (station_requests[s])
      station_requests[s].delete();
    fresh_page = '{0, 0, 0, 0};
    store_packets_pushed = 0;
    store_packets_sent = 0;
    foreach (slot_waiting[s, k])
      slot_waiting[s][k] = 0;
  endfunction

  // pixel comparison totals
  longint pixels_checked = 0;
  longint pixels_zeroed[4][2];
  int lines_checked[4] = '{0, 0, 0, 0};
  int bd_latency_worst = -1000;
  bit allow_underrun[4] = '{0, 0, 0, 0};

  // what a beam detect edge must do: follow the modulator's rules, be ignored, or either
  typedef enum int {CLASSIFY, MUST_IGNORE, MAY_ACCEPT} expectation_t;

  // STATUS register fields
  typedef struct {
    bit valid;
    int irq_status;
    int underrun[4][2];
    int fill_dropped[4];
    int state[4];
  } status_t;

  function automatic status_t decode_status(logic [255:0] bits);
    status_t status;
    status.valid = bits[0];
    status.irq_status = int'(bits[8:1]);
    for (int s = 0; s < 4; s++) begin
      int base;
      base = 9 + 44 * s;
      status.underrun[s][0] = int'(bits[base +: 16]);
      status.underrun[s][1] = int'(bits[base + 16 +: 16]);
      status.fill_dropped[s] = int'(bits[base + 32 +: 8]);
      status.state[s] = int'(bits[base + 40 +: 4]);
    end
    return status;
  endfunction

  function automatic int underrun_total(status_t status);
    int total;
    total = 0;
    for (int s = 0; s < 4; s++)
      total += status.underrun[s][0] + status.underrun[s][1];
    return total;
  endfunction

endpackage
