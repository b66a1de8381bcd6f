// AHB-Lite register port on hclk with the decay-store write crossing into clk.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        decay_req,
  output logic        decay_cmd,          // 1 for a status clear, 0 for a decay write
  output logic [2:0]  decay_mask,         // STATUS bits 3 to 1 to clear
  output logic [9:0]  decay_addr,
  output logic [31:0] decay_data,
  input  logic        decay_ack,
  input  logic [3:0]  core_status,
  input  logic [21:0] bist_status
);

  localparam logic [31:0] ID_VALUE = 32'h5247_4C55;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DECAY_ADDR = 12'h010;
  localparam logic [11:0] ADDR_DECAY_DATA = 12'h014;
  localparam logic [11:0] ADDR_BIST = 12'h020;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    DECAY_LOAD,
    DECAY_WAIT_ACK,
    DECAY_WAIT_RELEASE,
    CLEAR_LOAD
  } state_t;

  // CORE DOMAIN INPUTS
  logic        ack_seen;
  logic [3:0]  core_seen;
  logic [21:0] bist_seen;
  logic        core_in_reset;

  // The acknowledge is not reset with the fabric, so an acknowledge left high
  // by a handshake that hresetn cut short is still seen after release.
  rglru_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (decay_ack),
    .q     (ack_seen)
  );

  rglru_sync #(.WIDTH(4)) u_core_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_status),
    .q     (core_seen)
  );

  rglru_sync #(.WIDTH(22)) u_bist_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bist_status),
    .q     (bist_seen)
  );

  assign core_in_reset = core_seen[0];

  // ADDRESS PHASE
  logic address_phase;
  logic size_ok;
  logic decay_write;
  logic status_write;
  logic access_error;

  assign address_phase = hsel & htrans[1] & hready;
  assign size_ok = (hsize == 3'd2);
  assign decay_write = hwrite & (haddr == ADDR_DECAY_DATA);
  assign status_write = hwrite & (haddr == ADDR_STATUS);
  assign access_error = !size_ok | (decay_write & core_in_reset);

  // DATA PHASE
  state_t state;
  logic   abort;                  // core went into reset before the acknowledge
  logic   write_decay_addr;       // data phase of a DECAY_ADDR write
  logic [4:0] read_select;        // ID, STATUS, DECAY_ADDR, DECAY_DATA, BIST

  logic [9:0]  decay_addr_q;
  logic [9:0]  request_addr;
  logic [31:0] decay_data_q;
  logic        data_written;           // DECAY_DATA reads 0 until a word is written
  logic        decay_special;
  logic        data_special;
  logic        clear_core;
  logic        load_request;

  assign data_special = (hwdata[14:7] == 8'hFF) | (hwdata[30:23] == 8'hFF);
  assign clear_core = (hwdata[3:1] != 3'd0) & !core_in_reset;

  // The request is low in both load states.
  assign load_request = !ack_seen & ((state == DECAY_LOAD) | ((state == CLEAR_LOAD) & clear_core));

  // REQUEST REGISTERS
  // What the core samples with a request has no fabric reset and loads only while
  // the request and the acknowledge are both low. A fabric reset during a handshake
  // then cannot change the command, mask, word or address that the core takes.
  always_ff @(posedge hclk) begin
    if (load_request) begin
      decay_cmd <= (state == CLEAR_LOAD);
      decay_mask <= hwdata[3:1];
      request_addr <= decay_addr_q;
    end
    if (load_request & (state == DECAY_LOAD)) begin
      decay_data_q <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      abort <= 1'b0;
      write_decay_addr <= 1'b0;
      read_select <= '0;
      decay_req <= 1'b0;
      decay_addr_q <= '0;
      data_written <= 1'b0;
      decay_special <= 1'b0;
    end else begin
      write_decay_addr <= 1'b0;

      if (write_decay_addr) begin
        decay_addr_q <= hwdata[9:0];
      end

      case (state)
        IDLE,
        ERROR_SECOND: begin
          state <= IDLE;
          read_select <= '0;
          if (address_phase) begin
            if (access_error) begin
              state <= ERROR_FIRST;
            end else if (hwrite) begin
              write_decay_addr <= (haddr == ADDR_DECAY_ADDR);
              if (decay_write) begin
                state <= DECAY_LOAD;
              end
              if (status_write) begin
                state <= CLEAR_LOAD;
              end
            end else begin
              read_select[0] <= (haddr == ADDR_ID);
              read_select[1] <= (haddr == ADDR_STATUS);
              read_select[2] <= (haddr == ADDR_DECAY_ADDR);
              read_select[3] <= (haddr == ADDR_DECAY_DATA) & data_written;
              read_select[4] <= (haddr == ADDR_BIST);
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        DECAY_LOAD: begin
          if (!ack_seen) begin
            data_written <= 1'b1;
            decay_special <= decay_special | data_special;
            decay_req <= 1'b1;
            state <= DECAY_WAIT_ACK;
          end
        end

        // Bit 4 clears here. Bits 3 to 1 go to the core unless it is in reset,
        // which holds them clear.
        CLEAR_LOAD: begin
          if (hwdata[4]) begin
            decay_special <= 1'b0;
          end
          if (!clear_core) begin
            state <= IDLE;
          end else if (!ack_seen) begin
            decay_req <= 1'b1;
            state <= DECAY_WAIT_ACK;
          end
        end

        DECAY_WAIT_ACK: begin
          if (ack_seen) begin
            decay_req <= 1'b0;
            state <= DECAY_WAIT_RELEASE;
          end else if (core_in_reset) begin
            decay_req <= 1'b0;
            abort <= 1'b1;
            state <= DECAY_WAIT_RELEASE;
          end
        end

        DECAY_WAIT_RELEASE: begin
          if (!ack_seen) begin
            abort <= 1'b0;
            state <= IDLE;
            // A clear ends OKAY, also when the core went into reset before taking it.
            if (!decay_cmd & abort) begin
              state <= ERROR_FIRST;
            end
            if (!decay_cmd & !abort) begin
              decay_addr_q <= decay_addr_q + 10'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign decay_addr = request_addr;
  assign decay_data = decay_data_q;

  // RESPONSE
  assign hreadyout = (state == IDLE) | (state == ERROR_SECOND);
  assign hresp = (state == ERROR_FIRST) | (state == ERROR_SECOND);

  // READ DATA
  logic [31:0] status_word;
  logic [31:0] bist_word;

  assign status_word = {27'd0, decay_special, core_seen};
  assign bist_word = {4'd0, bist_seen[21:2], 6'd0, bist_seen[1:0]};

  always_comb begin
    hrdata = '0;
    if (read_select[0]) begin
      hrdata = hrdata | ID_VALUE;
    end
    if (read_select[1]) begin
      hrdata = hrdata | status_word;
    end
    if (read_select[2]) begin
      hrdata = hrdata | {22'd0, decay_addr_q};
    end
    if (read_select[3]) begin
      hrdata = hrdata | decay_data_q;
    end
    if (read_select[4]) begin
      hrdata = hrdata | bist_word;
    end
  end

endmodule
