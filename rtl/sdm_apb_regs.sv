// APB3 register file with the written and applied lane settings.
module sdm_apb_regs (
  input  logic             apb_clk,
  input  logic             rst_n,               // apb_rst_n
  input  logic             power_rst_n,         // both resets asserted
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  input  logic [2:0]       power_state,
  input  logic             supply_seen,
  input  logic             shut_entry,
  input  logic             running_seen,
  input  logic             pdn_ack,
  input  logic [7:0][31:0] status_word,
  input  logic [7:0][3:0]  status_version,
  input  logic [7:0]       status_running,
  output logic             load_request,
  output logic [1:0][2:0]  applied,
  input  logic             load_acknowledge     // clk domain
);

  // ADDRESS MAP (word addresses)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PWR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_LANE0_CFG = 10'h004;
  localparam logic [9:0] ADDR_LANE1_CFG = 10'h005;
  localparam logic [9:0] ADDR_LANE0_APPLIED = 10'h006;
  localparam logic [9:0] ADDR_LANE1_APPLIED = 10'h007;
  localparam logic [9:0] ADDR_APPLY = 10'h008;
  localparam logic [9:0] ADDR_TILE_STS = 10'h010;    // eight words
  localparam logic [9:0] ADDR_TILE_VER = 10'h018;    // eight words

  localparam logic [31:0] ID_VALUE = 32'h5D40_0002;
  localparam logic [2:0]  SETTINGS_RESET = 3'b011;   // llr_shift 1, track_en 1

  logic [9:0]      word_address;
  logic            access;
  logic            write_access;
  logic            mapped;
  logic [31:0]     read_value;
  logic [1:0][2:0] written_q;
  logic            pending_q;
  logic            reload_q;
  logic            acknowledge_seen;
  logic            in_flight;
  logic            apply_write;
  logic            start_apply;
  logic            start_reload;
  logic            supply_fault_q;
  logic            fault_clear;

  // ACKNOWLEDGE SYNCHRONIZER
  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_acknowledge (
    .clk(apb_clk),
    .rst_n(power_rst_n),
    .data_in(load_acknowledge),
    .data_out(acknowledge_seen)
  );

  // DECODE
  assign word_address = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && rst_n;
  assign write_access = access && apb_pwrite;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_PWR_STATUS: read_value = {22'd0, supply_fault_q, pdn_ack, 2'd0, running_seen, supply_seen, 1'b0,
                                     power_state};
      ADDR_LANE0_CFG: read_value = {29'd0, written_q[0]};
      ADDR_LANE1_CFG: read_value = {29'd0, written_q[1]};
      ADDR_LANE0_APPLIED: read_value = {29'd0, applied[0]};
      ADDR_LANE1_APPLIED: read_value = {29'd0, applied[1]};
      ADDR_APPLY: read_value = {30'd0, pending_q, pending_q || reload_q || in_flight};
      default: begin
        if (word_address[9:3] == ADDR_TILE_STS[9:3]) begin
          read_value = status_word[word_address[2:0]];
        end else if (word_address[9:3] == ADDR_TILE_VER[9:3]) begin
          read_value = {status_running[word_address[2:0]], 27'd0, status_version[word_address[2:0]]};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // APB OUTPUTS
  assign apb_prdata = (access && !apb_pwrite) ? read_value : '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = access && !mapped;

  // WRITTEN SETTINGS
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      written_q <= {SETTINGS_RESET, SETTINGS_RESET};
    end else if (write_access && word_address == ADDR_LANE0_CFG) begin
      written_q[0] <= apb_pwdata[2:0];
    end else if (write_access && word_address == ADDR_LANE1_CFG) begin
      written_q[1] <= apb_pwdata[2:0];
    end
  end

  // SUPPLY FAULT FLAG
  // Always-on and sticky: every entry into SHUT sets it, and it survives the tile power-down and the next power-up.
  // Only a write of 1 to bit 9 or apb_rst_n clears it, and a set in the same cycle wins over the write.
  assign fault_clear = write_access && word_address == ADDR_PWR_STATUS && apb_pwdata[9];

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      supply_fault_q <= 1'b0;
    end else if (shut_entry) begin
      supply_fault_q <= 1'b1;
    end else if (fault_clear) begin
      supply_fault_q <= 1'b0;
    end
  end

  // APPLY
  // A pending apply waits until the clock side has dropped its acknowledge, so the applied
  // copy changes only while nothing reads it. After apb_rst_n one load repeats the applied
  // copy, as an apply with no new values.
  assign apply_write = write_access && word_address == ADDR_APPLY && apb_pwdata[0];
  assign in_flight = load_request || acknowledge_seen;
  assign start_apply = rst_n && pending_q && !in_flight;
  assign start_reload = rst_n && reload_q && !pending_q && !in_flight;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      reload_q <= 1'b1;
    end else begin
      pending_q <= apply_write || (pending_q && !start_apply);
      reload_q <= reload_q && !start_apply && !start_reload;
    end
  end

  // HANDSHAKE AND APPLIED COPY
  always_ff @(posedge apb_clk) begin
    if (!power_rst_n) begin
      load_request <= 1'b0;
      applied <= {SETTINGS_RESET, SETTINGS_RESET};
    end else if (start_apply) begin
      load_request <= 1'b1;
      applied <= written_q;
    end else if (start_reload) begin
      load_request <= 1'b1;
    end else if (acknowledge_seen) begin
      load_request <= 1'b0;
    end
  end

endmodule
