// Reference model and scoreboard of aft_top, seen from its ports
package aft_model_pkg;

  localparam int ROOM_THRESHOLD = 16;
  localparam int FIFO_DEPTH = 16;
  localparam int NOMINAL_LATENCY = 8;
  localparam int SLOT_CLEAR_CYCLES = 128;

  // The room bit lags the occupancy by at most the eight cycles that
  // ROOM_THRESHOLD covers at two grants a cycle; we allow four more for
  // the distance between the tail assignment and the sampled response.
  localparam int ROOM_WINDOW = 12;

  // A configuration flit is in effect eight cycles after its credit; one
  // more cycle covers the mesh-to-core sampling of that credit.
  localparam int CONFIG_DELAY = 9;

  typedef enum int {
    CPL_POP,
    CPL_EMPTY,
    CPL_STALE,
    CPL_RACE
  } completion_kind_e;

  function automatic int slot_of(bit [25:0] flow, bit [11:0] base, bit [11:0] mask);
    bit [11:0] hash;
    hash = flow[11:0] ^ flow[23:12] ^ {10'b0, flow[25:24]};
    return int'((base + (hash & mask)) & 12'hfff);
  endfunction

  // Flow whose hash lands on base + offset
  function automatic bit [25:0] flow_for(int offset, bit [11:0] mask, bit [13:0] upper);
    bit [25:0] flow;
    bit [11:0] hash;
    hash = (12'(offset) & mask) | (12'($urandom) & ~mask);
    flow[25:12] = upper;
    flow[11:0] = hash ^ flow[23:12] ^ {10'b0, flow[25:24]};
    return flow;
  endfunction

  function automatic int saturate(int count);
    return (count > 31) ? 31 : count;
  endfunction

  class request_item;
    int id;
    int lane;
    bit [25:0] flow;
    bit [7:0] queue;
    bit [7:0] cand;
    string case_name;
    longint accept_cycle;
    longint response_cycle;
    bit responded;
    bit [15:0] rsp;
    int latency_limit;
    int slot;
    int option_slot[$];
    int option_limit[$];
    int limit_min;
    int limit_max;
    int limit_lower;
    int limit_upper;
    int expect_code = -1;
    int expect_owner = -1;
    int expect_depth = -1;
    int expect_latency = -1;
  endclass

  class completion_item;
    int id;
    int port;
    int slot;
    completion_kind_e kind;
    bit optional;
    string case_name;
    longint sent_cycle;
  endclass

  class report_item;
    bit [23:0] data;
    longint cycle;
    completion_item completion;
  endclass

  class queue_setting;
    bit [11:0] base;
    bit [11:0] mask;
    bit [7:0] limit;
    longint sent_cycle;
    longint effective_cycle;
    int epoch;
    int flit_index;
  endclass

  class aft_model;
    int errors;
    int error_prints = 40;
    longint cycle;
    string case_name = "bring-up";
    int trace_slot = -1;

    // slot table
    bit [7:0] slot_owner[4096];
    bit [7:0] slot_queue[4096];
    int slot_count[4096];
    int dec_outstanding[4096];
    int req_inflight[4096];
    longint slot_accepts[int][$];
    request_item rsp_pending[int][$];
    report_item rep_pending[int][$];

    // history lists, laid out as in the slices
    int port_base[256];
    int port_size[256];
    int port_head[256];
    int port_tail[256];
    int port_occ[256];
    bit port_configured[256];
    int history[4][2048];
    longint grant_log[256][$];
    longint sent_log[256][$];
    longint pop_log[256][$];

    // queue configuration and inflight accounting
    queue_setting qcfg[256][$];
    longint qgrant_log[256][$];
    longint qrelease_log[256][$];
    request_item q_requests[256][$];

    // lanes and ordering
    request_item lane_inflight[2][$];
    longint slice_last_cycle[4];
    longint accept_log[$];
    int next_request_id;
    int latency_limit = 12;

    // completions
    completion_item outstanding[$];
    int next_completion_id;
    longint last_report_cycle = -1000;
    int last_report_latency;
    longint slot_report_cycle[int];
    bit slot_age_order;
    longint slot_last_key[int];
    int report_latency_max;

    // mesh side
    int epoch;
    int flits_accepted;
    int credits_seen;
    queue_setting pending_config[$];

    // figures
    int max_latency;
    int max_latency_lane[2];
    int responses_seen;
    int reports_seen;
    int grants_seen;
    int refusals_seen[4];

    // Every member is set here, so a random start of the simulator's
    // variables changes nothing.
    function new();
      errors = 0;
      cycle = 0;
      next_request_id = 0;
      next_completion_id = 0;
      last_report_latency = 0;
      report_latency_max = 0;
      epoch = 0;
      flits_accepted = 0;
      credits_seen = 0;
      max_latency = 0;
      responses_seen = 0;
      reports_seen = 0;
      grants_seen = 0;
      for (int i = 0; i < 4; i++)
        refusals_seen[i] = 0;
      for (int i = 0; i < 2; i++)
        max_latency_lane[i] = 0;
      for (int s = 0; s < 4096; s++) begin
        slot_owner[s] = 0;
        slot_queue[s] = 0;
        slot_count[s] = 0;
        dec_outstanding[s] = 0;
        req_inflight[s] = 0;
      end
      // a reset leaves every port record at size 0
      for (int p = 0; p < 256; p++) begin
        port_base[p] = 0;
        port_size[p] = 0;
        port_head[p] = 0;
        port_tail[p] = 0;
        port_occ[p] = 0;
        port_configured[p] = 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        slice_last_cycle[s] = -1;
        for (int e = 0; e < 2048; e++)
          history[s][e] = 0;
      end
    endfunction

    // Errors

    function void fail(string text);
      errors++;
      if (errors <= error_prints)
        $display("BENCH FAIL [%0d] case=%s cycle=%0d: %s", errors, case_name, cycle, text);
    endfunction

    function void check(bit condition, string text);
      if (!condition)
        fail(text);
    endfunction

    // Time-stamped counts

    function int count_upto(ref longint log[$], input longint limit);
      int n;
      n = log.size();
      while (n > 0 && log[n - 1] > limit)
        n--;
      return n;
    endfunction

    // Queue configuration

    function void write_queue_config(int queue, bit [11:0] base, bit [11:0] mask, bit [7:0] limit);
      queue_setting entry;
      entry = new();
      entry.base = base;
      entry.mask = mask;
      entry.limit = limit;
      entry.sent_cycle = cycle;
      entry.effective_cycle = -1;
      entry.epoch = epoch;
      entry.flit_index = flits_accepted;
      qcfg[queue].push_back(entry);
      pending_config.push_back(entry);
    endfunction

    function void write_port_config(int port, int base, int size);
      check(port_occ[port] == 0 || !port_configured[port],
            $sformatf("bench: port %0d configured with %0d entries in its list", port, port_occ[port]));
      port_base[port] = base;
      port_size[port] = size;
      port_head[port] = 0;
      port_tail[port] = 0;
      port_occ[port] = 0;
      port_configured[port] = 1;
      grant_log[port].delete();
      sent_log[port].delete();
      pop_log[port].delete();
    endfunction

    // Configurations that a request accepted at this cycle may see
    function void config_options(int queue, longint accept_cycle, ref queue_setting options[$]);
      int first;
      options.delete();
      first = -1;
      for (int i = 0; i < qcfg[queue].size(); i++)
        if (qcfg[queue][i].effective_cycle >= 0 && qcfg[queue][i].effective_cycle <= accept_cycle)
          first = i;
      if (first < 0)
        first = 0;
      for (int i = first; i < qcfg[queue].size(); i++)
        if (qcfg[queue][i].sent_cycle < accept_cycle)
          options.push_back(qcfg[queue][i]);
    endfunction

    function bit config_settled();
      return pending_config.size() == 0;
    endfunction

    // Request lanes

    function request_item accept(int lane, bit [41:0] data);
      request_item item;
      queue_setting options[$];
      item = new();
      item.id = next_request_id++;
      item.lane = lane;
      item.flow = data[25:0];
      item.queue = data[33:26];
      item.cand = data[41:34];
      item.case_name = case_name;
      item.accept_cycle = cycle;
      item.latency_limit = latency_limit;
      config_options(item.queue, cycle, options);
      if (options.size() == 0)
        fail($sformatf("bench: request for queue %0d that has no configuration", item.queue));
      foreach (options[i]) begin
        item.slot = slot_of(item.flow, options[i].base, options[i].mask);
        item.option_slot.push_back(slot_of(item.flow, options[i].base, options[i].mask));
        item.option_limit.push_back(options[i].limit);
      end
      foreach (item.option_slot[i]) begin
        req_inflight[item.option_slot[i]]++;
        slot_accepts[item.option_slot[i]].push_back(item.accept_cycle);
      end
      lane_inflight[lane].push_back(item);
      q_requests[item.queue].push_back(item);
      accept_log.push_back(cycle * 2 + lane);
      if (accept_log.size() > 64)
        void'(accept_log.pop_front());
      return item;
    endfunction

    // No other request near it and no completion in flight: latency must be nominal
    function bit request_quiet(request_item item);
      longint key;
      key = item.accept_cycle * 2 + item.lane;
      foreach (accept_log[i]) begin
        if (accept_log[i] != key && accept_log[i] / 2 >= item.accept_cycle - 6 && accept_log[i] / 2 <= item.accept_cycle + 2)
          return 0;
      end
      if (outstanding.size() != 0)
        return 0;
      if (last_report_cycle >= item.accept_cycle - 4)
        return 0;
      return 1;
    endfunction

    function void limit_bounds(request_item item);
      int lower;
      int upper;
      int earlier;
      int q;
      q = item.queue;
      lower = count_upto(qgrant_log[q], item.accept_cycle * 2 - 1) - count_upto(qrelease_log[q], item.response_cycle);
      if (lower < 0)
        lower = 0;
      earlier = 0;
      foreach (q_requests[q][i]) begin
        request_item other;
        other = q_requests[q][i];
        if (other.id == item.id)
          continue;
        if (other.accept_cycle * 2 + other.lane < item.accept_cycle * 2 + item.lane)
          if (!other.responded || other.response_cycle >= item.accept_cycle)
            earlier++;
      end
      upper = count_upto(qgrant_log[q], item.accept_cycle * 2 - 1) - count_upto(qrelease_log[q], item.accept_cycle - 2) + earlier;
      item.limit_lower = lower;
      item.limit_upper = upper;
    endfunction

    function void prune_queue_requests(int q);
      while (q_requests[q].size() > 0 && q_requests[q][0].responded && q_requests[q][0].response_cycle < cycle - 64)
        void'(q_requests[q].pop_front());
    endfunction

    // Free entries of a port as a range over the room window
    function bit room_grant_allowed(int port, longint key);
      int low;
      if (!port_configured[port])
        return 0;
      low = count_upto(grant_log[port], key - 2 * ROOM_WINDOW) - count_upto(sent_log[port], key / 2);
      return port_size[port] - low >= ROOM_THRESHOLD;
    endfunction

    function bit room_refusal_allowed(int port, longint key);
      int high;
      if (!port_configured[port])
        return 1;
      high = count_upto(grant_log[port], key - 1) - count_upto(pop_log[port], key / 2 - ROOM_WINDOW);
      return port_size[port] - high < ROOM_THRESHOLD;
    endfunction

    function string describe(request_item item);
      return $sformatf("lane %0d accepted %0d answered %0d (case %s) queue %0d flow %07h cand %0d slot %0d",
                       item.lane, item.accept_cycle, item.response_cycle, item.case_name, item.queue,
                       item.flow, item.cand, item.slot);
    endfunction

    function string describe_response(bit [15:0] rsp);
      return $sformatf("owner %0d outcome %02b error %0d depth %0d", rsp[7:0], rsp[9:8], rsp[10], rsp[15:11]);
    endfunction

    // Check a response against the slot's present state, and apply it
    function bit try_response(request_item item, int slot, bit apply, bit report);
      int count;
      bit pinned;
      bit foreign;
      int expected_owner;
      bit limit_refuse;
      bit limit_pass;
      bit ok;
      longint key;
      bit [7:0] owner;
      bit [1:0] outcome;
      bit error;
      int depth;
      string allowed;
      count = slot_count[slot];
      pinned = (count != 0);
      foreign = pinned && (slot_queue[slot] != item.queue);
      expected_owner = pinned ? slot_owner[slot] : item.cand;
      limit_refuse = (item.limit_min == 0) || (item.limit_upper >= item.limit_min);
      limit_pass = (item.limit_max != 0) && (item.limit_lower < item.limit_max);
      key = item.response_cycle * 2 + item.lane;
      owner = item.rsp[7:0];
      outcome = item.rsp[9:8];
      error = item.rsp[10];
      depth = item.rsp[15:11];
      ok = 0;
      case ({error, outcome})
        3'b010:
          ok = limit_refuse && owner == expected_owner && depth == saturate(count);
        3'b100:
          ok = limit_pass && foreign && owner == expected_owner && depth == saturate(count);
        3'b011:
          ok = limit_pass && !foreign && room_refusal_allowed(expected_owner, key)
               && owner == expected_owner && depth == saturate(count);
        3'b000:
          ok = limit_pass && pinned && !foreign && room_grant_allowed(expected_owner, key)
               && owner == expected_owner && depth == saturate(count + 1);
        3'b001:
          ok = limit_pass && !pinned && room_grant_allowed(item.cand, key)
               && owner == item.cand && depth == 1;
        default:
          ok = 0;
      endcase
      if (!ok && report) begin
        allowed = "";
        if (limit_refuse)
          allowed = {allowed, $sformatf(" [limit refusal owner %0d depth %0d]", expected_owner, saturate(count))};
        if (limit_pass) begin
          if (foreign)
            allowed = {allowed, $sformatf(" [error refusal owner %0d depth %0d]", expected_owner, saturate(count))};
          else begin
            if (room_refusal_allowed(expected_owner, key))
              allowed = {allowed, $sformatf(" [room refusal owner %0d depth %0d]", expected_owner, saturate(count))};
            if (room_grant_allowed(expected_owner, key))
              allowed = {allowed, pinned ? $sformatf(" [grant 00 owner %0d depth %0d]", expected_owner, saturate(count + 1))
                                         : $sformatf(" [grant 01 owner %0d depth 1]", item.cand)};
          end
        end
        fail($sformatf("response %s: seen %s, allowed%s (slot count %0d owner %0d queue %0d, limit %0d in [%0d,%0d], port %0d size %0d)",
                       describe(item), describe_response(item.rsp), allowed, count, slot_owner[slot],
                       slot_queue[slot], item.limit_max, item.limit_lower, item.limit_upper, expected_owner,
                       port_size[expected_owner]));
      end
      if (slot == trace_slot && apply)
        $display("trace %0d: response %s ok %0d count %0d", cycle, describe_response(item.rsp), ok, count);
      if (ok && apply && outcome[1] == 1'b0 && !error) begin
        slot_count[slot] = count + 1;
        slot_owner[slot] = owner;
        slot_queue[slot] = item.queue;
      end
      return ok;
    endfunction

    function bit try_report(report_item entry, int slot, bit apply, bit report);
      bit [1:0] cause;
      bit ok;
      int count;
      cause = entry.data[23:22];
      count = slot_count[slot];
      ok = 0;
      if (cause == 2'b00)
        ok = count >= 1 && entry.data[7:0] == slot_queue[slot] && entry.data[20] == (count == 1) && !entry.data[21];
      else if (cause == 2'b10)
        ok = count == 0 && entry.data[7:0] == slot_queue[slot] && !entry.data[20] && entry.data[21];
      if (!ok && report)
        fail($sformatf("credit report at %0d for slot %0d (port %0d, case %s): seen queue %0d unpin %0d error %0d cause %02b, slot count %0d queue %0d",
                       entry.cycle, slot, entry.completion.port, entry.completion.case_name, entry.data[7:0],
                       entry.data[20], entry.data[21], cause, count, slot_queue[slot]));
      if (slot == trace_slot && apply)
        $display("trace %0d: report %06h ok %0d count %0d", cycle, entry.data, ok, count);
      if (ok && apply && cause == 2'b00)
        slot_count[slot] = count - 1;
      return ok;
    endfunction

    // A request accepted four or more cycles before a report may have been
    // decided before that report's decrement, even though its response is
    // still on its way.
    function bit report_blocked(int slot, longint report_cycle);
      if (!slot_accepts.exists(slot))
        return 0;
      foreach (slot_accepts[slot][i])
        if (slot_accepts[slot][i] <= report_cycle - 4)
          return 1;
      return 0;
    endfunction

    // Interleave the decisions and decrements of one slot in the one
    // order that explains both the responses and the credit reports.
    function void settle(int slot);
      forever begin
        bit have_response;
        bit have_report;
        have_response = rsp_pending.exists(slot) && rsp_pending[slot].size() > 0;
        have_report = rep_pending.exists(slot) && rep_pending[slot].size() > 0;
        if (have_response) begin
          request_item item;
          item = rsp_pending[slot][0];
          if (try_response(item, slot, 1, 0)) begin
            void'(rsp_pending[slot].pop_front());
            continue;
          end
          if (have_report) begin
            if (try_report(rep_pending[slot][0], slot, 1, 0)) begin
              void'(rep_pending[slot].pop_front());
              continue;
            end
            void'(try_report(rep_pending[slot].pop_front(), slot, 0, 1));
            void'(try_response(rsp_pending[slot].pop_front(), slot, 0, 1));
            continue;
          end
          if (dec_outstanding[slot] > 0)
            break;
          void'(try_response(rsp_pending[slot].pop_front(), slot, 0, 1));
          continue;
        end
        if (have_report && !report_blocked(slot, rep_pending[slot][0].cycle)) begin
          if (try_report(rep_pending[slot][0], slot, 1, 0)) begin
            void'(rep_pending[slot].pop_front());
            continue;
          end
          void'(try_report(rep_pending[slot].pop_front(), slot, 0, 1));
          continue;
        end
        break;
      end
    endfunction

    function void append(int port, int slot, longint key);
      int address;
      if (!port_configured[port]) begin
        fail($sformatf("grant to port %0d, which has no configuration", port));
        return;
      end
      if (port_occ[port] >= port_size[port]) begin
        fail($sformatf("grant to port %0d with %0d of %0d entries used: an entry is overwritten",
                       port, port_occ[port], port_size[port]));
        return;
      end
      address = (port_base[port] + port_tail[port]) % 2048;
      history[port % 4][address] = slot;
      port_tail[port] = (port_tail[port] + 1) % port_size[port];
      port_occ[port]++;
      grant_log[port].push_back(key);
    endfunction

    function void response(int lane, bit [15:0] data);
      request_item item;
      int latency;
      int slot;
      int slice;
      bit grant;
      bit multi;
      if (lane_inflight[lane].size() == 0) begin
        fail($sformatf("response on lane %0d with no request outstanding: %s", lane, describe_response(data)));
        return;
      end
      item = lane_inflight[lane].pop_front();
      item.rsp = data;
      item.response_cycle = cycle;
      item.responded = 1;
      responses_seen++;
      foreach (item.option_slot[i]) begin
        int where[$];
        req_inflight[item.option_slot[i]]--;
        where = slot_accepts[item.option_slot[i]].find_first_index(x) with (x == item.accept_cycle);
        if (where.size() > 0)
          slot_accepts[item.option_slot[i]].delete(where[0]);
      end

      // latency
      latency = int'(cycle - item.accept_cycle);
      if (latency > max_latency)
        max_latency = latency;
      if (latency > max_latency_lane[lane])
        max_latency_lane[lane] = latency;
      check(latency >= NOMINAL_LATENCY,
            $sformatf("latency %0d below %0d: %s", latency, NOMINAL_LATENCY, describe(item)));
      check(latency <= item.latency_limit,
            $sformatf("latency %0d above %0d: %s", latency, item.latency_limit, describe(item)));
      if (request_quiet(item))
        check(latency == NOMINAL_LATENCY,
              $sformatf("latency %0d without contention: %s", latency, describe(item)));

      if (item.expect_latency >= 0)
        check(latency == item.expect_latency,
              $sformatf("latency %0d, expected %0d: %s", latency, item.expect_latency, describe(item)));
      if (item.expect_code >= 0)
        check({data[10], data[9:8]} == item.expect_code,
              $sformatf("outcome error %0d outcome %02b, expected %03b: %s", data[10], data[9:8], item.expect_code, describe(item)));
      if (item.expect_owner >= 0)
        check(data[7:0] == item.expect_owner,
              $sformatf("owner %0d, expected %0d: %s", data[7:0], item.expect_owner, describe(item)));
      if (item.expect_depth >= 0)
        check(data[15:11] == item.expect_depth,
              $sformatf("depth %0d, expected %0d: %s", data[15:11], item.expect_depth, describe(item)));

      limit_bounds(item);
      prune_queue_requests(item.queue);

      // slot, or the configuration that explains the response
      multi = 0;
      slot = item.option_slot[0];
      item.limit_min = item.option_limit[0];
      item.limit_max = item.option_limit[0];
      foreach (item.option_slot[i]) begin
        if (item.option_slot[i] != slot)
          multi = 1;
        if (item.option_limit[i] < item.limit_min)
          item.limit_min = item.option_limit[i];
        if (item.option_limit[i] > item.limit_max)
          item.limit_max = item.option_limit[i];
      end
      if (multi) begin
        int chosen;
        chosen = -1;
        foreach (item.option_slot[i]) begin
          item.limit_min = item.option_limit[i];
          item.limit_max = item.option_limit[i];
          if (chosen < 0 && try_response(item, item.option_slot[i], 0, 0))
            chosen = i;
        end
        if (chosen < 0)
          chosen = item.option_slot.size() - 1;
        slot = item.option_slot[chosen];
        item.limit_min = item.option_limit[chosen];
        item.limit_max = item.option_limit[chosen];
      end
      item.slot = slot;

      // one decision a slice a cycle
      slice = slot % 4;
      check(slice_last_cycle[slice] != cycle,
            $sformatf("two responses for slice %0d decided in one cycle: %s", slice, describe(item)));
      slice_last_cycle[slice] = cycle;

      // where a case asks for it, one slot's decisions in order of age, then lane
      if (slot_age_order) begin
        if (slot_last_key.exists(slot))
          check(slot_last_key[slot] < item.accept_cycle * 2 + lane,
                $sformatf("slot %0d decided out of age order: %s", slot, describe(item)));
        slot_last_key[slot] = item.accept_cycle * 2 + lane;
      end

      // history and queue logs
      grant = !data[10] && !data[9];
      if (grant) begin
        grants_seen++;
        append(data[7:0], slot, cycle * 2 + lane);
        qgrant_log[item.queue].push_back(cycle * 2 + lane);
      end else if (!data[10])
        refusals_seen[data[9:8]]++;
      else
        refusals_seen[0]++;

      if (multi) begin
        void'(try_response(item, slot, 1, 1));
      end else begin
        if (!rsp_pending.exists(slot))
          rsp_pending[slot] = {};
        rsp_pending[slot].push_back(item);
        settle(slot);
      end
    endfunction

    // Completions

    // A racing completion is sent before its port's grant is seen. It pops
    // that entry if the append came first, else it finds the list empty.
    function completion_item complete(int port, bit allow_empty, bit optional, bit race = 1'b0);
      completion_item entry;
      entry = new();
      entry.id = next_completion_id++;
      entry.port = port;
      entry.case_name = case_name;
      entry.sent_cycle = cycle;
      entry.optional = optional;
      if (port_occ[port] > 0) begin
        int address;
        address = (port_base[port] + port_head[port]) % 2048;
        entry.slot = history[port % 4][address];
        entry.kind = CPL_POP;
        port_head[port] = (port_head[port] + 1) % port_size[port];
        port_occ[port]--;
        dec_outstanding[entry.slot]++;
        sent_log[port].push_back(cycle);
      end else if (race) begin
        entry.kind = CPL_RACE;
        entry.slot = -1;
      end else begin
        entry.kind = CPL_EMPTY;
        entry.slot = 0;
        if (!allow_empty)
          fail($sformatf("bench: completion for port %0d with an empty list", port));
      end
      outstanding.push_back(entry);
      return entry;
    endfunction

    // A racing completion that reports a decrement took its port's head entry
    function bit race_pops(completion_item entry, int slot);
      int port;
      port = entry.port;
      if (port_occ[port] == 0 || history[port % 4][(port_base[port] + port_head[port]) % 2048] != slot)
        return 0;
      entry.kind = CPL_POP;
      entry.slot = slot;
      port_head[port] = (port_head[port] + 1) % port_size[port];
      port_occ[port]--;
      dec_outstanding[slot]++;
      sent_log[port].push_back(cycle);
      return 1;
    endfunction

    function int available(int port);
      return port_configured[port] ? port_occ[port] : 0;
    endfunction

    function void credit_reports(bit valid0, bit [23:0] data0, bit valid1, bit [23:0] data1);
      bit [23:0] order[$];
      if (valid0)
        order.push_back(data0);
      if (valid1)
        order.push_back(data1);
      foreach (order[i])
        credit_report(order[i]);
    endfunction

    function void note_latency(completion_item entry);
      last_report_latency = int'(cycle - entry.sent_cycle);
      if (last_report_latency > report_latency_max)
        report_latency_max = last_report_latency;
    endfunction

    function void credit_report(bit [23:0] data);
      bit [1:0] cause;
      int slot;
      int found;
      report_item entry;
      cause = data[23:22];
      slot = data[19:8];
      reports_seen++;
      last_report_cycle = cycle;
      found = -1;
      if (cause == 2'b01) begin
        // a completion that must report goes ahead of one that may have been lost
        foreach (outstanding[i])
          if (found < 0 && outstanding[i].port == data[7:0] && outstanding[i].kind != CPL_POP && !outstanding[i].optional)
            found = i;
        foreach (outstanding[i])
          if (found < 0 && outstanding[i].port == data[7:0] && outstanding[i].kind != CPL_POP)
            found = i;
        if (found < 0) begin
          foreach (outstanding[i])
            if (outstanding[i].port == data[7:0])
              $display("  outstanding: port %0d kind %s slot %0d optional %0d sent %0d",
                       outstanding[i].port, outstanding[i].kind.name(), outstanding[i].slot, outstanding[i].optional, outstanding[i].sent_cycle);
          fail($sformatf("empty-list report for port %0d with no such completion outstanding (data %06h)", data[7:0], data));
          return;
        end
        note_latency(outstanding[found]);
        check(slot == 0 && !data[20] && data[21],
              $sformatf("empty-list report for port %0d: slot %0d unpin %0d error %0d", data[7:0], slot, data[20], data[21]));
        outstanding.delete(found);
        return;
      end
      if (cause == 2'b11) begin
        fail($sformatf("parity error report for slot %0d queue %0d", slot, data[7:0]));
        return;
      end
      foreach (outstanding[i])
        if (found < 0 && outstanding[i].kind == CPL_POP && outstanding[i].slot == slot)
          found = i;
      foreach (outstanding[i])
        if (found < 0 && outstanding[i].kind == CPL_RACE && race_pops(outstanding[i], slot))
          found = i;
      if (found < 0) begin
        fail($sformatf("credit report for slot %0d (queue %0d unpin %0d cause %02b) that no completion pops",
                       slot, data[7:0], data[20], cause));
        return;
      end
      note_latency(outstanding[found]);
      entry = new();
      entry.data = data;
      entry.cycle = cycle;
      entry.completion = outstanding[found];
      outstanding.delete(found);
      dec_outstanding[slot]--;
      slot_report_cycle[slot] = cycle;
      pop_log[entry.completion.port].push_back(cycle);
      if (cause == 2'b00)
        qrelease_log[data[7:0]].push_back(cycle);
      if (!rep_pending.exists(slot))
        rep_pending[slot] = {};
      rep_pending[slot].push_back(entry);
      settle(slot);
    endfunction

    // Mesh side

    function void flit_accepted();
      flits_accepted++;
    endfunction

    function void credit_returned();
      credits_seen++;
      while (pending_config.size() > 0) begin
        queue_setting entry;
        entry = pending_config[0];
        if (entry.epoch != epoch) begin
          void'(pending_config.pop_front());
          continue;
        end
        if (credits_seen < FIFO_DEPTH + entry.flit_index + 1)
          break;
        entry.effective_cycle = cycle + CONFIG_DELAY;
        void'(pending_config.pop_front());
      end
    endfunction

    // Flits still in the FIFO may be lost; their configurations stay open.
    function void mesh_reset();
      epoch++;
      flits_accepted = 0;
      credits_seen = 0;
      foreach (outstanding[i])
        outstanding[i].optional = 1;
    endfunction

    function void core_reset();
      foreach (lane_inflight[l])
        lane_inflight[l].delete();
      for (int s = 0; s < 4096; s++) begin
        slot_owner[s] = 0;
        slot_queue[s] = 0;
        slot_count[s] = 0;
        req_inflight[s] = 0;
      end
      rsp_pending.delete();
      rep_pending.delete();
      slot_accepts.delete();
      for (int p = 0; p < 256; p++) begin
        port_head[p] = 0;
        port_tail[p] = 0;
        port_occ[p] = 0;
        port_base[p] = 0;
        port_size[p] = 0;
        grant_log[p].delete();
        sent_log[p].delete();
        pop_log[p].delete();
        qgrant_log[p].delete();
        qrelease_log[p].delete();
        q_requests[p].delete();
      end
      for (int s = 0; s < 4; s++) begin
        slice_last_cycle[s] = -1;
      end
      foreach (outstanding[i]) begin
        if (outstanding[i].kind == CPL_POP) begin
          dec_outstanding[outstanding[i].slot]--;
          outstanding[i].kind = CPL_STALE;
        end
        outstanding[i].optional = 1;
      end
    endfunction

    function void forget_optional();
      completion_item keep[$];
      foreach (outstanding[i])
        if (!outstanding[i].optional)
          keep.push_back(outstanding[i]);
      outstanding = keep;
    endfunction

    function bit requests_idle();
      return lane_inflight[0].size() == 0 && lane_inflight[1].size() == 0;
    endfunction

    function bit completions_idle();
      foreach (outstanding[i])
        if (!outstanding[i].optional)
          return 0;
      return 1;
    endfunction

    function int list_entries();
      int total;
      for (int p = 0; p < 256; p++)
        total += port_occ[p];
      return total;
    endfunction

    // End of run: everything answered and explained
    function void final_check();
      foreach (lane_inflight[l])
        foreach (lane_inflight[l][i])
          fail($sformatf("no response for %s", describe(lane_inflight[l][i])));
      foreach (outstanding[i])
        if (!outstanding[i].optional)
          fail($sformatf("no credit report for the completion of port %0d sent at %0d (case %s, slot %0d)",
                         outstanding[i].port, outstanding[i].sent_cycle, outstanding[i].case_name, outstanding[i].slot));
      foreach (rsp_pending[s])
        foreach (rsp_pending[s][i])
          void'(try_response(rsp_pending[s][i], s, 0, 1));
      foreach (rep_pending[s])
        foreach (rep_pending[s][i])
          void'(try_report(rep_pending[s][i], s, 0, 1));
    endfunction

  endclass

endpackage
