// -----------------------------------------------------------------------------
// twc_bench_pkg.sv    Scoreboard and bookkeeping of the chip testbench
// -----------------------------------------------------------------------------

package twc_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import twc_reference_pkg::*;

  localparam realtime NEVER    = 1.0e15;
  localparam int      CHANNELS = 1024;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef enum int {PENDING, SEEN, MISSED} outcome_t;

  class hit_record;
    int          id;
    int          port;
    logic [31:0] hit;
    realtime     t_sample;
    realtime     t_out;
    outcome_t    outcome;
  endclass

  // One content of a channel's memory words, from the command that wrote it
  class channel_version;
    logic [63:0] coef [2];
    logic [31:0] param;
    realtime     t_issue;
    realtime     t_confirm;
    realtime     t_settled;
    bit          possible;
  endclass

  // Queues that are elements of arrays are kept in these lists and changed
  // only through their methods, because Verilator loses a push_back to an
  // indexed queue.
  class version_list;
    channel_version items [$];
    function void push(channel_version item);
      items.push_back(item);
    endfunction
  endclass

  class record_list;
    hit_record items [$];
    function void push(hit_record item);
      items.push_back(item);
    endfunction
    function hit_record pop();
      return items.pop_front();
    endfunction
  endclass

  class int_list;
    int items [$];
    function void push(int item);
      items.push_back(item);
    endfunction
    function void clear();
      items.delete();
    endfunction
    function void drop_oldest();
      items.delete(0);
    endfunction
  endclass

  class time_list;
    realtime items [$];
    function void push(realtime item);
      items.push_back(item);
    endfunction
  endclass

  typedef enum int {BEATS_HIT, BEATS_MALFORMED, BEATS_IDLE} beat_kind_t;

  typedef struct {
    beat_kind_t  kind;
    logic [31:0] hit;
    int          count;
  } port_item_t;

  class item_list;
    port_item_t items [$];
    function void push(port_item_t item);
      items.push_back(item);
    endfunction
    function port_item_t pop();
      return items.pop_front();
    endfunction
  endclass

  class ring_request;
    int          number;
    logic [3:0]  opcode;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  status;
    logic [31:0] read_data;
    bit [15:0]   allowed_status;
    realtime     t_start;
    realtime     t_end;
    realtime     t_response;
    bit          done;
    bit          cut;
    channel_version versions[$];

    function void add_version(channel_version version);
      versions.push_back(version);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Reset and overflow windows
  // ---------------------------------------------------------------------------

  typedef enum int {WINDOW_LINK, WINDOW_CORE, WINDOW_OVERFLOW} window_kind_t;

  typedef struct packed {
    bit must_out;
    bit may_out;
    int count_min;
    int count_max;
  } expectation_t;

  localparam expectation_t MUST_LEAVE      = '{1, 1, 0, 0};
  localparam expectation_t LEAVE_OR_LOST   = '{0, 1, 0, 0};
  localparam expectation_t LOST            = '{0, 0, 0, 0};
  localparam expectation_t COUNTED         = '{0, 0, 1, 1};
  localparam expectation_t LEAVE_OR_COUNT  = '{0, 1, 1, 1};
  localparam expectation_t ANY_OUTCOME     = '{0, 1, 0, 1};

  class window;
    window_kind_t kind;
    int           port;
    realtime      t_assert;
    realtime      t_rise;
    realtime      t_edge3;
    realtime      t_edge8;

    function new(window_kind_t kind, realtime t_assert);
      this.kind     = kind;
      this.port     = -1;
      this.t_assert = t_assert;
      this.t_rise   = NEVER;
      this.t_edge3  = NEVER;
      this.t_edge8  = NEVER;
    endfunction

    // The margins cover the two-flop synchronizers and the handshake of the
    // shared blocks, which the pins cannot see.
    function expectation_t classify(realtime t, int port);
      case (kind)
        WINDOW_LINK: begin
          if (t < t_assert - 300.0) return MUST_LEAVE;
          if (t < t_assert + 40.0)  return LEAVE_OR_LOST;
          if (t < t_edge3 - 1.0)    return LOST;
          if (t < t_edge3 + 1.0)    return ANY_OUTCOME;
          if (t < t_edge8 - 1.0)    return LEAVE_OR_COUNT;
          return MUST_LEAVE;
        end
        WINDOW_CORE: begin
          if (t < t_assert - 400.0) return MUST_LEAVE;
          if (t < t_assert + 200.0) return ANY_OUTCOME;
          if (t < t_rise - 50.0)    return COUNTED;
          if (t < t_edge8 - 1.0)    return LEAVE_OR_COUNT;
          return MUST_LEAVE;
        end
        default: begin
          if (this.port >= 0 && port != this.port) return MUST_LEAVE;
          if (t < t_assert || t >= t_rise) return MUST_LEAVE;
          return LEAVE_OR_COUNT;
        end
      endcase
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  class scoreboard;
    twc_model       model;
    version_list    history [CHANNELS];
    int             last_used [CHANNELS];
    int             port_of [CHANNELS];
    record_list     expected [3];
    hit_record      finished [$];
    window          windows [$];
    int             errors;
    int             next_id;
    int             seen_total;
    int             sent_total;
    int             seen_per_port [3];
    int             seen_older;
    bit             verbose;

    function new();
      model = new();
      foreach (expected[p])
        expected[p] = new();
      foreach (port_of[c]) begin
        history[c]   = new();
        port_of[c]   = (c >> 2) % 3;
        last_used[c] = -1;
      end
      errors      = 0;
      next_id     = 0;
      seen_total  = 0;
      sent_total  = 0;
    endfunction

    function void add_window(window item);
      windows.push_back(item);
    endfunction

    function void fail(realtime t, string message);
      errors++;
      $display("ERROR %0t ns: %s", t, message);
    endfunction

    // Channel contents
    function channel_version add_version(int channel, logic [63:0] coef [2], logic [31:0] param,
                                         realtime t_issue);
      channel_version version = new();
      version.coef      = coef;
      version.param     = param;
      version.t_issue   = t_issue;
      version.t_confirm = NEVER;
      version.t_settled = NEVER;
      version.possible  = 1;
      history[channel].push(version);
      return version;
    endfunction

    function channel_version latest(int channel);
      for (int v = history[channel].items.size() - 1; v >= 0; v--)
        if (history[channel].items[v].possible)
          return history[channel].items[v];
      return null;
    endfunction

    function bit defined(int channel);
      foreach (history[channel].items[v])
        if (history[channel].items[v].possible && history[channel].items[v].t_confirm < NEVER)
          return 1;
      return 0;
    endfunction

    // Hits
    function hit_record add_hit(int port, logic [31:0] hit, realtime t_sample);
      hit_record record = new();
      record.id       = next_id++;
      record.port     = port;
      record.hit      = hit;
      record.t_sample = t_sample;
      record.outcome  = PENDING;
      if (verbose)
        $display("%0t ns: port %0d hit #%0d %08h sampled", t_sample, port, record.id, hit);
      if (port_of[hit_channel(hit)] != port)
        fail(t_sample, $sformatf("bench: channel %0d sent on port %0d", hit_channel(hit), port));
      expected[port].push(record);
      sent_total++;
      return record;
    endfunction

    // A version is a candidate when it was issued before the word left and
    // no later version had been confirmed before the hit arrived. Versions
    // are used in pick order, which is the order in which words leave.
    function int match_version(hit_record record, logic [23:0] word, realtime t_out);
      int channel = hit_channel(record.hit);
      int low     = last_used[channel] < 0 ? 0 : last_used[channel];

      foreach (history[channel].items[v])
        if (history[channel].items[v].possible && history[channel].items[v].t_confirm <= record.t_sample && v > low)
          low = v;
      for (int v = low; v < history[channel].items.size(); v++) begin
        channel_version version;
        version = history[channel].items[v];
        if (!version.possible || version.t_issue > t_out)
          continue;
        if (model.predict(record.hit, version.coef, version.param) == word)
          return v;
      end
      return -1;
    endfunction

    function string describe(hit_record record, realtime t_out);
      int    channel = hit_channel(record.hit);
      string text;

      text = $sformatf("port %0d hit #%0d %08h (channel %0d, time %0d, tot %03h) sampled %0t", record.port,
                       record.id, record.hit, channel, hit_time(record.hit), hit_tot(record.hit), record.t_sample);
      foreach (history[channel].items[v])
        if (history[channel].items[v].possible && history[channel].items[v].t_issue <= t_out)
          text = {text, $sformatf(", version %0d gives %06h", v,
                                  model.predict(record.hit, history[channel].items[v].coef, history[channel].items[v].param))};
      return text;
    endfunction

    function void observe(logic [23:0] word, realtime t_out);
      int channel = word[23:14];
      int port    = port_of[channel];
      int found   = -1;
      int version = -1;

      for (int i = 0; i < expected[port].items.size(); i++) begin
        if (hit_channel(expected[port].items[i].hit) == channel) begin
          version = match_version(expected[port].items[i], word, t_out);
          if (version >= 0) begin
            found = i;
            break;
          end
        end
      end

      if (found < 0) begin
        if (expected[port].items.size() == 0)
          fail(t_out, $sformatf("unexpected word %06h on port %0d's channel %0d, nothing pending", word, port,
                                channel));
        else
          fail(t_out, $sformatf("word %06h matches no pending hit; head is %s", word,
                                describe(expected[port].items[0], t_out)));
        return;
      end

      for (int i = 0; i < found; i++) begin
        hit_record skipped;
        skipped = expected[port].pop();
        skipped.outcome = MISSED;
        skipped.t_out   = t_out;
        finished.push_back(skipped);
      end

      begin
        hit_record record;
        channel_version used;
        record = expected[port].pop();
        used   = history[channel].items[version];
        record.outcome = SEEN;
        record.t_out   = t_out;
        finished.push_back(record);
        model.commit(record.hit, used.coef, used.param);
        last_used[channel] = version;
        for (int v = version + 1; v < history[channel].items.size(); v++)
          if (history[channel].items[v].possible && history[channel].items[v].t_issue <= record.t_sample) begin
            seen_older++;
            break;
          end

        // An aborted write has either taken effect or not by the time its
        // response is seen, so the first later hit decides for all others.
        foreach (history[channel].items[u])
          if (u > version && history[channel].items[u].possible && history[channel].items[u].t_confirm == NEVER &&
              history[channel].items[u].t_settled <= record.t_sample)
            history[channel].items[u].possible = 0;
        seen_total++;
        seen_per_port[port]++;
        if (verbose)
          $display("%0t ns: port %0d hit #%0d -> %06h (version %0d)", t_out, port, record.id, word, version);
      end
    endfunction

    function int pending();
      return expected[0].items.size() + expected[1].items.size() + expected[2].items.size();
    endfunction

    // Hits still pending when the chip has gone quiet have not left
    function void close_pending(realtime t_now);
      for (int p = 0; p < 3; p++)
        while (expected[p].items.size() > 0) begin
          hit_record record;
          record = expected[p].pop();
          record.outcome = MISSED;
          record.t_out   = t_now;
          finished.push_back(record);
        end
    endfunction

    function string window_text(hit_record record);
      string text = "";
      string names [3] = '{"link reset", "core reset", "overflow"};
      foreach (windows[w])
        if (windows[w].classify(record.t_sample, record.port) != MUST_LEAVE)
          text = {text, $sformatf("; %s asserted %0t, released %0t", names[windows[w].kind], windows[w].t_assert,
                                  windows[w].t_rise)};
      return text;
    endfunction

    function expectation_t expectation(hit_record record);
      expectation_t result  = MUST_LEAVE;
      bit           touched = 0;

      foreach (windows[w]) begin
        expectation_t item;
        item = windows[w].classify(record.t_sample, record.port);
        if (item == MUST_LEAVE)
          continue;
        if (!touched) begin
          result  = item;
          touched = 1;
        end
        else begin
          result.must_out  = 0;
          result.may_out   = result.may_out & item.may_out;
          result.count_min = item.count_min < result.count_min ? item.count_min : result.count_min;
          result.count_max = item.count_max > result.count_max ? item.count_max : result.count_max;
        end
      end
      return result;
    endfunction

    // Checks every finished hit against the windows and returns, per port,
    // how many refused hits the RX_DROPPED counter must have added since the
    // last link reset before t_link.
    function void settle(realtime t_now, realtime t_link, output int count_min [3], output int count_max [3],
                         output int lost_in_link_windows);
      count_min = '{0, 0, 0};
      count_max = '{0, 0, 0};
      lost_in_link_windows = 0;
      foreach (finished[i]) begin
        hit_record    record;
        expectation_t rule;
        record = finished[i];
        rule   = expectation(record);

        if (record.outcome == MISSED && rule.must_out)
          fail(t_now, $sformatf("hit lost: %s%s", describe(record, t_now), window_text(record)));
        if (record.outcome == SEEN && !rule.may_out)
          fail(t_now, $sformatf("hit left although refused or lost by a reset: %s (left %0t)%s",
                                describe(record, record.t_out), record.t_out, window_text(record)));
        if (record.outcome == MISSED && record.t_sample >= t_link) begin
          count_min[record.port] += rule.count_min;
          count_max[record.port] += rule.count_max;
        end
        if (record.outcome == MISSED)
          foreach (windows[w])
            if (windows[w].kind == WINDOW_LINK && windows[w].classify(record.t_sample, 0) == LEAVE_OR_LOST)
              lost_in_link_windows++;
      end
      finished.delete();
      windows.delete();
    endfunction
  endclass

endpackage
