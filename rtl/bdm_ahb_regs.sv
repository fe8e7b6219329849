// AHB-Lite registers and host queues

module bdm_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         logic_rst_n,
  input  logic         logic_request_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  output logic         control_enable,
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         desc_valid,
  output logic [11:0]  desc_base,
  input  logic         desc_pop,
  input  logic         result_write,
  input  logic [255:0] result_data,
  output logic         result_full,
  input  logic         scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h42444D01;

  logic         in_reset;
  logic         take;
  logic         legal_form;
  logic [9:0]   word;
  logic         hit_id;
  logic         hit_control;
  logic         hit_status;
  logic         hit_desc;
  logic         hit_pop;
  logic         hit_result;
  logic         read_allowed;
  logic         write_allowed;
  logic         accept_ok;
  logic         accept_error;
  logic         result_pop;
  logic [31:0]  read_value;
  logic [1:0]   control_q;
  logic [1:0]   control_value;
  logic         reset_seen_q;
  logic         reset_seen_next;
  logic         desc_write_q;
  logic         control_write_q;
  logic         status_write_q;
  logic         error_first_q;
  logic         hresp_q;
  logic         hreadyout_q;
  logic [31:0]  hrdata_q;
  logic         irq_q;
  logic         desc_write_full;
  logic [2:0]   desc_write_level;
  logic [2:0]   desc_level;
  logic         desc_room;
  logic         desc_empty;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]   desc_read_level;
  logic [2:0]   result_write_level;
  // verilator lint_on UNUSEDSIGNAL
  logic         result_empty;
  logic [2:0]   result_level;
  logic [255:0] result_head;
  logic         result_ready;
  logic         result_left;

  // Decode the address phase
  // Count a peer reset as soon as it is synchronized, two edges ahead of
  // the logic reset, because the far end's cleared pointers can arrive first.
  assign in_reset = ~logic_rst_n | ~logic_request_n;
  assign take = hsel & hready & htrans[1];
  assign legal_form = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign word = haddr[11:2];
  assign hit_id = (word == 10'd0);
  assign hit_control = (word == 10'd1);
  assign hit_status = (word == 10'd2);
  assign hit_desc = (word == 10'd4);
  assign hit_pop = (word == 10'd5);
  assign hit_result = (word[9:3] == 7'd1);

  // Count a descriptor still in its data phase
  assign desc_level = desc_write_level + {2'b00, desc_write_q};
  assign desc_room = ~desc_write_full & ~(desc_write_q & (desc_write_level == 3'd3));
  assign result_ready = ~result_empty;

  // Allow each access by register, direction and state
  assign read_allowed = hit_id | hit_status | (~in_reset & (hit_control | (hit_result & result_ready)));
  assign write_allowed = ~in_reset & (hit_control | hit_status | (hit_desc & desc_room) | (hit_pop & result_ready));
  assign accept_ok = take & legal_form & (hwrite ? write_allowed : read_allowed);
  assign accept_error = take & ~accept_ok;

  // Pop in the address phase, since the pop carries no data
  assign result_pop = accept_ok & hwrite & hit_pop;

  // Raise the interrupt only for a result that outlasts this cycle's pop
  // Keep it low while in_reset is set, because the pointer that a reset far
  // end clears can show a stale count from the edge at which in_reset rises.
  assign result_left = result_ready & ~(result_pop & (result_level == 3'd1));

  // Forward writes that end in this cycle
  assign control_value = control_write_q ? hwdata[1:0] : control_q;
  assign reset_seen_next = in_reset | (reset_seen_q & ~(status_write_q & hwdata[1]));

  // Select the read data
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_control) begin
      read_value[1:0] = control_value;
    end else if (hit_status) begin
      read_value[0] = in_reset;
      read_value[1] = reset_seen_next;
      if (!in_reset) begin
        read_value[2] = ~desc_room;
        read_value[3] = result_ready;
        read_value[6:4] = desc_level;
        read_value[10:8] = result_level;
      end
    end else if (hit_result) begin
      read_value = result_head[32 * haddr[4:2] +: 32];
    end
  end

  // Drive the response
  // Clear these on hresetn itself, with no synchronizer, so that a transfer in
  // the first hclk cycle after reset is answered. AHB releases hresetn just
  // after an hclk edge, and the release is timed as a recovery path.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_first_q <= 1'b0;
      hresp_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hrdata_q <= '0;
      desc_write_q <= 1'b0;
      control_write_q <= 1'b0;
      status_write_q <= 1'b0;
    end else begin
      error_first_q <= accept_error;
      hresp_q <= accept_error | error_first_q;
      hreadyout_q <= ~accept_error;
      hrdata_q <= (accept_ok & ~hwrite) ? read_value : 32'd0;
      desc_write_q <= accept_ok & hwrite & hit_desc;
      control_write_q <= accept_ok & hwrite & hit_control;
      status_write_q <= accept_ok & hwrite & hit_status;
    end
  end

  // Keep the sticky reset flag on the bus reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_next;
    end
  end

  // Write the control register in the data phase
  always_ff @(posedge hclk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      control_q <= '0;
      irq_q <= 1'b0;
    end else begin
      control_q <= control_value;
      irq_q <= control_q[1] & result_left & ~in_reset;
    end
  end

  // Queue descriptors to the core
  bdm_async_fifo #(
    .WIDTH (12),
    .DEPTH (4)
  ) u_desc_fifo (
    .write_clk   (hclk),
    .write_rst_n (logic_rst_n),
    .write_en    (desc_write_q),
    .write_data  (hwdata[11:0]),
    .write_full  (desc_write_full),
    .write_level (desc_write_level),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .read_en     (desc_pop),
    .read_data   (desc_base),
    .read_empty  (desc_empty),
    .read_level  (desc_read_level),
    .scan_en     (scan_en)
  );

  // Queue results from the core
  bdm_async_fifo #(
    .WIDTH (256),
    .DEPTH (4)
  ) u_result_fifo (
    .write_clk   (clk_core),
    .write_rst_n (core_rst_n),
    .write_en    (result_write),
    .write_data  (result_data),
    .write_full  (result_full),
    .write_level (result_write_level),
    .read_clk    (hclk),
    .read_rst_n  (logic_rst_n),
    .read_en     (result_pop),
    .read_data   (result_head),
    .read_empty  (result_empty),
    .read_level  (result_level),
    .scan_en     (scan_en)
  );

  assign desc_valid = ~desc_empty;
  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign irq = irq_q;
  assign control_enable = control_q[0];

endmodule
