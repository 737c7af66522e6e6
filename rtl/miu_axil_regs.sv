// ----------------------------------------------------------------------
// miu_axil_regs.sv    AXI4-Lite registers and region table compile
// ----------------------------------------------------------------------

module miu_axil_regs (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        ready_gate,

  // Write address, data and response
  // Address bits 1:0, reserved register bits and the top byte lane are
  // never used
  input  logic        axil_awvalid,
  output logic        axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_wvalid,
  output logic        axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,

  // Read address and data
  input  logic        axil_arvalid,
  output logic        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Status from the core domain
  input  logic        idle,
  input  logic        wr_last_error,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [23:0] mbist_fail,

  output logic [15:0] block_mode
);

  localparam logic [31:0] ID_VALUE = 32'h4D49_0100;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_BLOCK_MODE = 10'h003;
  localparam logic [9:0] WORD_FAIL       = 10'h004;
  localparam logic [9:0] WORD_REGION     = 10'h040;

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic            default_mode_q;
  logic [7:0]      region_enable_q;
  logic [7:0]      region_mode_q;
  logic [7:0][3:0] region_base_q;
  logic [7:0][3:0] region_limit_q;
  logic [15:0]     block_mode_q;
  logic            alias_q;

  // ----------------------------------------------------------------------
  // Write channel, one write outstanding
  // ----------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        have_addr_q;
  logic        have_data_q;
  logic        commit_q;
  logic [9:0]  write_word_q;
  logic [9:0]  write_data_q;
  logic [2:0]  write_strb_q;

  logic        aw_handshake;
  logic        w_handshake;
  logic        write_commit;
  logic        have_addr_next;
  logic        have_data_next;
  logic        bvalid_next;
  logic        write_ctrl;
  logic        write_region;
  logic [2:0]  write_index;

  assign axil_awready = awready_q && ready_gate;
  assign axil_wready  = wready_q && ready_gate;
  assign axil_bvalid  = bvalid_q && ready_gate;
  assign axil_bresp   = bresp_q;

  assign aw_handshake = axil_awvalid && axil_awready;
  assign w_handshake  = axil_wvalid && axil_wready;
  assign write_commit = have_addr_q && have_data_q && !bvalid_q && !commit_q;

  assign write_ctrl   = write_word_q == WORD_CTRL;
  assign write_region = write_word_q[9:3] == WORD_REGION[9:3];
  assign write_index  = write_word_q[2:0];

  always_comb begin
    have_addr_next = (have_addr_q && !write_commit) || aw_handshake;
    have_data_next = (have_data_q && !write_commit) || w_handshake;
    bvalid_next    = commit_q || (bvalid_q && !axil_bready);
  end

  // The response waits one cycle after the register write, for the compiled
  // block modes, so that every beat formed after bvalid uses the new table.

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      bvalid_q    <= 1'b0;
      bresp_q     <= RESP_OKAY;
      have_addr_q <= 1'b0;
      have_data_q <= 1'b0;
      commit_q    <= 1'b0;
    end else begin
      awready_q   <= !have_addr_next && !bvalid_next && !write_commit;
      wready_q    <= !have_data_next && !bvalid_next && !write_commit;
      bvalid_q    <= bvalid_next;
      have_addr_q <= have_addr_next;
      have_data_q <= have_data_next;
      commit_q    <= write_commit;
      if (write_commit) begin
        bresp_q <= (write_word_q <= WORD_FAIL) || write_region ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_handshake) begin
      write_word_q <= axil_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data_q <= {axil_wdata[19:16], axil_wdata[11:8], axil_wdata[1:0]};
      write_strb_q <= axil_wstrb[2:0];
    end
  end

  // Register writes, byte strobes
  // Only the implemented bits are kept: {limit, base, mode, enable}.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      default_mode_q  <= 1'b0;
      region_enable_q <= 8'd0;
      region_mode_q   <= 8'd0;
      region_base_q   <= '0;
      region_limit_q  <= '0;
    end else if (write_commit) begin
      if (write_ctrl && write_strb_q[0]) begin
        default_mode_q <= write_data_q[0];
      end
      if (write_region && write_strb_q[0]) begin
        region_enable_q[write_index] <= write_data_q[0];
        region_mode_q[write_index]   <= write_data_q[1];
      end
      if (write_region && write_strb_q[1]) begin
        region_base_q[write_index] <= write_data_q[5:2];
      end
      if (write_region && write_strb_q[2]) begin
        region_limit_q[write_index] <= write_data_q[9:6];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read channel, one read outstanding
  // ----------------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        ar_handshake;
  logic        rvalid_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign axil_arready = arready_q && ready_gate;
  assign axil_rvalid  = rvalid_q && ready_gate;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = rresp_q;

  assign ar_handshake = axil_arvalid && axil_arready;
  assign read_word    = axil_araddr[11:2];
  assign rvalid_next  = ar_handshake || (rvalid_q && !axil_rready);

  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CTRL:       read_value = {31'd0, default_mode_q};
      WORD_STATUS:     read_value = {27'd0, mbist_done, mbist_busy, wr_last_error, alias_q, idle};
      WORD_BLOCK_MODE: read_value = {16'd0, block_mode_q};
      WORD_FAIL:       read_value = {8'd0, mbist_fail};
      default: begin
        if (read_word[9:3] == WORD_REGION[9:3]) begin
          read_value = {12'd0, region_limit_q[read_word[2:0]], 4'd0,
                        region_base_q[read_word[2:0]], 6'd0,
                        region_mode_q[read_word[2:0]], region_enable_q[read_word[2:0]]};
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rdata_q   <= 32'd0;
      rresp_q   <= RESP_OKAY;
    end else begin
      arready_q <= !rvalid_next;
      rvalid_q  <= rvalid_next;
      if (ar_handshake) begin
        rdata_q <= read_value;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Region table compile
  // ----------------------------------------------------------------------

  logic [15:0] compiled;
  logic        compiled_alias;

  // Lowest enabled region wins, so the search runs from region 7 down
  always_comb begin
    for (int block = 0; block < 16; block++) begin
      compiled[block] = default_mode_q;
      for (int region = 7; region >= 0; region--) begin
        if (region_enable_q[region]
            && (region_base_q[region] <= 4'(block))
            && (4'(block) <= region_limit_q[region])) begin
          compiled[block] = region_mode_q[region];
        end
      end
    end

    compiled_alias = 1'b0;
    for (int group = 0; group < 4; group++) begin
      if ((compiled[4*group +: 4] != 4'b0000) && (compiled[4*group +: 4] != 4'b1111)) begin
        compiled_alias = 1'b1;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      block_mode_q <= 16'd0;
      alias_q      <= 1'b0;
    end else begin
      block_mode_q <= compiled;
      alias_q      <= compiled_alias;
    end
  end

  assign block_mode = block_mode_q;

endmodule
