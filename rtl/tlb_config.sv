// Configuration registers behind an APB port, held in the main clock domain.
module tlb_config (
  // APB domain
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        preset_n_async,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Main domain
  input  logic        clk,
  input  logic        rst_n,
  output logic [39:0] cfg_key,
  output logic [2:0]  cfg_size_en,
  output logic        cfg_inv_all,
  output logic        cfg_inv_asid_valid,
  output logic [6:0]  cfg_inv_asid,
  output logic        cfg_perr_inject
);

  // REGISTER MAP
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_SIZE_EN = 3'd1;
  localparam logic [2:0] REG_HASH_KEY0 = 3'd2;
  localparam logic [2:0] REG_HASH_KEY1 = 3'd3;
  localparam logic [2:0] REG_INVALIDATE = 3'd4;
  localparam logic [2:0] REG_ERR_INJECT = 3'd5;
  localparam logic [2:0] REG_UNMAPPED = 3'd7;

  localparam logic [31:0] ID_VALUE = {16'h544C, 8'(tlb_pkg::SETS), 8'(tlb_pkg::WAYS)};

  // APB side state
  logic        request;
  logic        ready;
  logic        error;
  logic [31:0] prdata;
  logic [2:0]  hold_register;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        acknowledged;
  logic        refused;
  logic        main_running;
  logic        idle;
  logic        start;
  logic        complete;

  // Main side state
  logic        request_seen;
  logic        ack;
  logic        refuse;
  logic        perform;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic [2:1]  size_enable;
  logic [39:0] key;

  // CROSSINGS
  tlb_sync u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_seen)
  );

  tlb_sync u_ack_sync (
    .clk (pclk),
    .in  (ack),
    .out (acknowledged)
  );

  tlb_sync u_refuse_sync (
    .clk (pclk),
    .in  (refuse),
    .out (refused)
  );

  tlb_sync u_running_sync (
    .clk (pclk),
    .in  (rst_n),
    .out (main_running)
  );

  // APB HANDSHAKE
  // A new access waits until both answers of the previous one have fallen. A late answer therefore
  // cannot complete it.
  assign idle = !request && !ready && !acknowledged && !refused;
  assign start = apb_psel && idle;

  // Access capture
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_register <= (apb_paddr[11:5] == 7'd0) ? apb_paddr[4:2] : REG_UNMAPPED;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // The reset view only decides at the start. A waiting access ends on the main side's own answer,
  // because the synchronized reset view can lag behind a reset that the request never met.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request <= 1'b0;
      error <= 1'b0;
    end else begin
      error <= 1'b0;
      if (start && !main_running) begin
        error <= 1'b1;
      end else if (start) begin
        request <= 1'b1;
      end else if (request && refused) begin
        request <= 1'b0;
        error <= 1'b1;
      end else if (request && acknowledged) begin
        request <= 1'b0;
      end
    end
  end

  assign complete = (start && !main_running) || (request && (refused || acknowledged));

  // The ready flop clears asynchronously on the raw APB reset, so apb_pready falls the moment the
  // reset is asserted. A gate on the raw reset at the port would leave no time for the 4 ns output
  // budget.
  always_ff @(posedge pclk or negedge preset_n_async) begin
    if (!preset_n_async)
      ready <= 1'b0;
    else if (!prst_n)
      ready <= 1'b0;
    else
      ready <= complete;
  end

  // Read data capture
  // The main-domain register holds still from its capture until the next request, so it is taken into
  // a pclk flop at the edge that sees the acknowledge. The port then has its whole APB budget.
  always_ff @(posedge pclk) begin
    if (start && !main_running)
      prdata <= 32'd0;
    else if (request && refused)
      prdata <= 32'd0;
    else if (request && acknowledged)
      prdata <= read_data;
  end

  // APB outputs
  assign apb_pready = ready;
  assign apb_pslverr = apb_pready && error;
  assign apb_prdata = prdata;

  // MAIN HANDSHAKE
  // A request met by the main reset is refused and never performed. The refusal is held until the
  // request falls, which lets the APB side see even a short reset. An access performed just before the
  // reset can still end without an error, and the reset then clears what it wrote.
  assign perform = rst_n && request_seen && !ack && !refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      refuse <= request_seen;
    end else begin
      ack <= request_seen && !refuse;
      refuse <= request_seen && refuse;
    end
  end

  // Read data
  always_comb begin
    case (hold_register)
      REG_ID: read_value = ID_VALUE;
      REG_SIZE_EN: read_value = {29'd0, size_enable, 1'b1};
      REG_HASH_KEY0: read_value = key[31:0];
      REG_HASH_KEY1: read_value = {24'd0, key[39:32]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform)
      read_data <= read_value;
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_enable <= 2'b11;
      key <= 40'd0;
      cfg_inv_all <= 1'b0;
      cfg_inv_asid_valid <= 1'b0;
      cfg_perr_inject <= 1'b0;
    end else begin
      cfg_inv_all <= 1'b0;
      cfg_inv_asid_valid <= 1'b0;
      cfg_perr_inject <= 1'b0;
      if (perform && hold_write) begin
        case (hold_register)
          REG_SIZE_EN: begin
            size_enable <= hold_wdata[2:1];
            cfg_inv_all <= 1'b1;
          end
          REG_HASH_KEY0: begin
            key[31:0] <= hold_wdata;
            cfg_inv_all <= 1'b1;
          end
          REG_HASH_KEY1: begin
            key[39:32] <= hold_wdata[7:0];
            cfg_inv_all <= 1'b1;
          end
          REG_INVALIDATE: begin
            cfg_inv_all <= hold_wdata[0];
            cfg_inv_asid_valid <= !hold_wdata[0] && hold_wdata[1];
          end
          REG_ERR_INJECT: begin
            cfg_perr_inject <= hold_wdata[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (perform && hold_write && hold_register == REG_INVALIDATE)
      cfg_inv_asid <= hold_wdata[14:8];
  end

  assign cfg_key = key;
  assign cfg_size_en = {size_enable, 1'b1};

endmodule
