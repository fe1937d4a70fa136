// ============================================================================
// sge_bank_port.sv: bank request, return and discard of marked returns
// ============================================================================

module sge_bank_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  input  logic         grant_valid,
  input  logic [2:0]   grant_lane,
  input  logic         grant_parity,
  input  logic         grant_refetch,

  output logic         fifo_pop,
  input  logic         fifo_head_valid,
  input  logic [43:0]  fifo_head_entry,
  input  logic         fifo_head_killed,

  output logic         refetch_pop,
  input  logic         refetch_head_valid,
  input  logic [46:0]  refetch_head_entry,
  input  logic         refetch_head_dead,

  input  logic [255:0] live,
  input  logic [511:0] marked,
  input  logic [1:0]   kill_valid,
  input  logic [17:0]  kill_target,

  output logic         refusal_valid,
  output logic         refusal_to_head,
  output logic [46:0]  refusal_entry,

  output logic         bank_req_valid,
  output logic [31:2]  bank_req_addr,
  input  logic         bank_req_ready,
  input  logic         bank_rsp_valid,
  input  logic [31:0]  bank_rsp_data,

  output logic         ret_valid,
  output logic [7:0]   ret_vid,
  output logic [2:0]   ret_lane,
  output logic [31:0]  ret_data,

  output logic         stat_refetch,
  output logic         stat_refusal
);

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic        refetch_match;
  logic        fifo_request;
  logic        refetch_request;
  logic [46:0] fifo_element;
  logic [46:0] grant_element;

  assign refetch_match = grant_valid && grant_refetch && refetch_head_valid
                         && (refetch_head_entry[11:9] == grant_lane)
                         && (refetch_head_entry[12] == grant_parity);

  assign refetch_pop     = refetch_match;
  assign refetch_request = refetch_match && !refetch_head_dead;

  assign fifo_pop     = grant_valid && !grant_refetch;
  assign fifo_request = fifo_pop && fifo_head_valid && !fifo_head_killed && live[fifo_head_entry[16:9]];

  assign fifo_element  = {fifo_head_entry[43:9], grant_lane, fifo_head_entry[8:0]};
  assign grant_element = grant_refetch ? refetch_head_entry : fifo_element;

  // ==========================================================================
  // Request
  // ==========================================================================

  logic [46:0] request_element;
  logic        request_refetch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_req_valid <= 1'b0;
    else
      bank_req_valid <= fifo_request || refetch_request;
  end

  always_ff @(posedge clk) begin
    bank_req_addr   <= {grant_element[46:20], slice_id};
    request_element <= grant_element;
    request_refetch <= grant_refetch;
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic        offered_valid;
  logic [46:0] offered_element;
  logic        offered_refetch;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      offered_valid <= 1'b0;
    else
      offered_valid <= bank_req_valid;
  end

  always_ff @(posedge clk) begin
    offered_element <= request_element;
    offered_refetch <= request_refetch;
  end

  // bank_req_ready is the port register of the request's own cycle
  assign accepted      = offered_valid && bank_req_ready;
  assign refusal_valid = offered_valid && !bank_req_ready;
  assign refusal_entry = offered_element;

  // a refused refetch keeps its place at the head of the refetch queue
  assign refusal_to_head = offered_refetch;

  // ==========================================================================
  // Loads served per element
  // ==========================================================================

  // A refetch can overtake its element's lane load, and that load is then
  // dropped once the vector has left, so the kind of a load does not tell
  // whether it is the first. Every load is counted that finds a load of its
  // bucket and way already served. The free clears the flag at least eight
  // cycles after the element's last possible acceptance.
  logic [511:0] served;
  logic [511:0] served_set;
  logic [511:0] served_clear;

  assign served_set = accepted ? (512'b1 << offered_element[8:0]) : '0;

  always_comb begin
    served_clear = '0;
    for (int kill = 0; kill < 2; kill++)
      if (kill_valid[kill])
        served_clear[kill_target[9*kill +: 9]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      served <= '0;
    else
      served <= (served | served_set) & ~served_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_refetch <= 1'b0;
      stat_refusal <= 1'b0;
    end else begin
      stat_refetch <= accepted && served[offered_element[8:0]];
      stat_refusal <= refusal_valid;
    end
  end

  // ==========================================================================
  // Return
  // ==========================================================================

  logic        wait_valid;
  logic [19:0] wait_element;
  logic        return_valid;
  logic [19:0] return_element;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      wait_valid   <= accepted;
      return_valid <= wait_valid;
    end
  end

  // vid, lane, bucket and way
  always_ff @(posedge clk) begin
    wait_element   <= offered_element[19:0];
    return_element <= wait_element;
  end

  // bank_rsp_* are the port registers of the return's cycle. A load that
  // the bank accepted before a store has left here before that store's mark
  // is set, and its report follows it, so the check only drops words that a
  // refetch will bring again.
  logic return_marked;
  assign return_marked = marked[return_element[8:0]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= return_valid && bank_rsp_valid && !return_marked;
  end

  always_ff @(posedge clk) begin
    ret_vid  <= return_element[19:12];
    ret_lane <= return_element[11:9];
    ret_data <= bank_rsp_data;
  end

endmodule
