// ============================================================================
// lsq_tb_cache.sv - cache model behind the four credit links
// ============================================================================

`timescale 1ns/1ps

module lsq_tb_cache
  import lsq_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            req_valid,
  input  logic [3:0][119:0]     req_data,
  output logic [3:0]            req_credit,
  output logic [3:0]            rsp_valid,
  output logic [3:0][68:0]      rsp_data,
  input  logic [3:0]            rsp_credit
);

  // ==========================================================================
  // Controls set by the test
  // ==========================================================================

  bit          hold          [4];
  bit          bank_in_reset [4];
  bit          clamped       [4];
  bit          east_allowed;
  bit          half_applied;
  int          latency_min;
  int          latency_max;
  int          withhold_pct;
  int          errors;
  bit          verbose;

  // ==========================================================================
  // Link state
  // ==========================================================================

  typedef struct {
    bit          is_store;
    logic [41:0] word_address;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [4:0]  lq_index;
    longint      ready_cycle;
  } request_t;

  request_t    requests      [4][$];
  logic [68:0] responses     [4][$];
  int          bank_credits  [4];
  int          rsp_credits   [4];
  longint      cycle;
  longint      reads         [4];
  longint      writes        [4];
  longint      served_reads  [4];
  bit          reset_seen;

  logic [63:0] memory [logic [41:0]];

  initial begin
    for (int link = 0; link < 4; link++) begin
      hold[link]          = 0;
      bank_in_reset[link] = 0;
      clamped[link]       = 0;
      reads[link]         = 0;
      writes[link]        = 0;
      served_reads[link]  = 0;
    end
    east_allowed = 1;
    half_applied = 0;
    latency_min  = 2;
    latency_max  = 2;
    withhold_pct = 0;
    errors       = 0;
    verbose      = 0;
    cycle        = 0;
    reset_seen   = 0;
    clear_links();
    req_credit = '0;
    rsp_valid  = '0;
    rsp_data   = '0;
  end

  // ==========================================================================
  // Memory access
  // ==========================================================================

  function automatic logic [63:0] read_word(input logic [41:0] word_address);
    if (memory.exists(word_address))
      return memory[word_address];
    return initial_word(word_address);
  endfunction

  function automatic void clear_links();
    for (int link = 0; link < 4; link++) begin
      requests[link].delete();
      responses[link].delete();
      bank_credits[link] = REQ_CREDITS;
      rsp_credits[link]  = RSP_CREDITS;
    end
  endfunction

  // The cache and its links are reset with the core reset, and its content
  // returns to the initial words so that each program starts from the same
  // memory.
  function automatic void reset_all();
    clear_links();
    memory.delete();
  endfunction

  // Every credit of the link is back at its sender.
  function automatic bit link_home(input int link);
    return requests[link].size() == 0 && responses[link].size() == 0 &&
           bank_credits[link] == REQ_CREDITS && rsp_credits[link] == RSP_CREDITS;
  endfunction

  function automatic bit all_home();
    for (int link = 0; link < 4; link++)
      if (!link_home(link))
        return 0;
    return 1;
  endfunction

  // A bank reset sets the bank's request counter back to REQ_CREDITS.
  function automatic void bank_reset(input int link);
    if (!link_home(link)) begin
      $display("ERROR: cache link %0d: bank reset with credits away (requests %0d, responses %0d, bank credits %0d, response credits %0d)",
               link, requests[link].size(), responses[link].size(), bank_credits[link], rsp_credits[link]);
      errors++;
    end
    bank_credits[link] = REQ_CREDITS;
  endfunction

  function automatic void error(input string text);
    $display("ERROR: cache at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // ==========================================================================
  // Sample requests and credits
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (reset_seen) begin
        for (int link = 0; link < 4; link++) begin
          if (req_valid[link])
            error($sformatf("link %0d request during core reset", link));
          if (rsp_credit[link])
            error($sformatf("link %0d response credit during core reset", link));
        end
      end
      reset_seen = 1;
      reset_all();
    end else begin
      reset_seen = 0;
      for (int link = 0; link < 4; link++)
        sample_link(link);
    end
  end

  task automatic sample_link(input int link);
    request_t    request;
    logic [119:0] data;
    data = req_data[link];
    if (clamped[link] && (req_valid[link] || req_data[link] != 0 || rsp_credit[link]))
      error($sformatf("link %0d output not 0 while clamped (req_valid %b, req_data %h, rsp_credit %b)", link,
                      req_valid[link], req_data[link], rsp_credit[link]));
    if (req_valid[link]) begin
      request.is_store     = data[119];
      request.word_address = data[118:77];
      request.mask         = data[76:69];
      request.data         = data[68:5];
      request.lq_index     = data[4:0];
      request.ready_cycle  = cycle + latency_min +
                             ((latency_max > latency_min) ? $urandom_range(latency_max - latency_min) : 0);
      if (bank_in_reset[link])
        error($sformatf("link %0d request while its bank is in reset", link));
      if (link >= 2 && !east_allowed)
        error($sformatf("link %0d request in half-capacity mode", link));
      if (bank_credits[link] == 0)
        error($sformatf("link %0d request without a credit", link));
      else
        bank_credits[link]--;
      if (request.word_address[0] != link[0] || (link >= 2 && !request.word_address[1]) ||
          (!half_applied && request.word_address[1] != link[1]))
        error($sformatf("link %0d request for word %h of another bank", link, request.word_address));
      if (request.is_store && request.lq_index != 0)
        error($sformatf("link %0d write with lq_index %0d", link, request.lq_index));
      if (!request.is_store && request.data != 0)
        error($sformatf("link %0d read with data %h", link, request.data));
      if (request.is_store && request.mask == 0)
        error($sformatf("link %0d write with an empty mask", link));
      if (request.is_store)
        writes[link]++;
      else
        reads[link]++;
      if (verbose)
        $display("cache %0d: link %0d %s word %h mask %h data %h index %0d", cycle, link,
                 request.is_store ? "write" : "read", request.word_address, request.mask,
                 request.data, request.lq_index);
      requests[link].push_back(request);
    end
    if (req_credit[link])
      bank_credits[link]++;
    if (rsp_credit[link]) begin
      if (bank_in_reset[link])
        error($sformatf("link %0d response credit while its bank is in reset", link));
      rsp_credits[link]++;
      if (rsp_credits[link] > RSP_CREDITS)
        error($sformatf("link %0d holds %0d response credits", link, rsp_credits[link]));
    end
  endtask

  // ==========================================================================
  // Serve in order and drive the next cycle
  // ==========================================================================

  always @(negedge clk) begin
    req_credit <= '0;
    rsp_valid  <= '0;
    if (rst_n) begin
      for (int link = 0; link < 4; link++)
        serve_link(link);
    end
  end

  task automatic serve_link(input int link);
    request_t request;
    bit       withhold;
    withhold = hold[link] || (withhold_pct > 0 && $urandom_range(99) < withhold_pct);
    if (!withhold && requests[link].size() > 0 && requests[link][0].ready_cycle <= cycle) begin
      request = requests[link].pop_front();
      if (request.is_store) begin
        memory[request.word_address] = merge(read_word(request.word_address), request.data, request.mask);
      end else begin
        responses[link].push_back({request.lq_index, read_word(request.word_address)});
        served_reads[link]++;
      end
      req_credit[link] <= 1'b1;
    end
    withhold = hold[link] || (withhold_pct > 0 && $urandom_range(99) < withhold_pct);
    if (!withhold && responses[link].size() > 0 && rsp_credits[link] > 0) begin
      rsp_data[link]  <= responses[link].pop_front();
      rsp_valid[link] <= 1'b1;
      rsp_credits[link]--;
    end
  endtask

endmodule
