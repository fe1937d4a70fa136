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
  input  logic [47:0]  refetch_head_entry,
  input  logic         refetch_head_dead,

  input  logic [255:0] live,
  input  logic [511:0] marked,

  output logic         refusal_valid,
  output logic         refusal_to_head,
  output logic [47:0]  refusal_entry,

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
  logic [47:0] fifo_element;
  logic [47:0] grant_element;

  assign refetch_match = grant_valid && grant_refetch && refetch_head_valid
                         && (refetch_head_entry[11:9] == grant_lane)
                         && (refetch_head_entry[12] == grant_parity);

  assign refetch_pop     = refetch_match;
  assign refetch_request = refetch_match && !refetch_head_dead;

  assign fifo_pop     = grant_valid && !grant_refetch;
  assign fifo_request = fifo_pop && fifo_head_valid && !fifo_head_killed && live[fifo_head_entry[16:9]];

  assign fifo_element  = {1'b0, fifo_head_entry[43:9], grant_lane, fifo_head_entry[8:0]};
  assign grant_element = grant_refetch ? refetch_head_entry : fifo_element;

  // ==========================================================================
  // Request
  // ==========================================================================

  logic [47:0] request_element;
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
  logic [47:0] offered_element;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_refetch <= 1'b0;
      stat_refusal <= 1'b0;
    end else begin
      stat_refetch <= accepted && offered_refetch && offered_element[47];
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
