// Bank crossbar

module pdaf_crossbar
  import pdaf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                wr_valid,
  input  logic [2:0]                          wr_bank,
  input  logic [7:0]                          wr_addr,
  input  logic [63:0]                         wr_data,

  input  logic [NUM_CORR-1:0]                 req_valid,
  input  logic [NUM_CORR-1:0][NUM_BANKS-1:0]  req_bank,
  input  logic [NUM_CORR-1:0][7:0]            req_addr,
  output logic [NUM_CORR-1:0]                 grant,

  output logic [NUM_CORR-1:0]                 rd_valid,
  output logic [NUM_CORR-1:0][63:0]           rd_data,

  output logic [NUM_BANKS-1:0]                ram_ce,
  output logic [NUM_BANKS-1:0]                ram_we,
  output logic [NUM_BANKS-1:0][7:0]           ram_addr,
  output logic [NUM_BANKS-1:0][63:0]          ram_wdata,
  input  logic [NUM_BANKS-1:0][63:0]          ram_rdata
);

  // Regroup requests by bank
  logic [NUM_BANKS-1:0]                writer_request;
  logic [NUM_BANKS-1:0][NUM_CORR-1:0]  bank_request;
  logic [NUM_BANKS-1:0][NUM_CORR-1:0]  bank_grant;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      writer_request[b] = wr_valid & (wr_bank == 3'(b));
      for (int i = 0; i < NUM_CORR; i++) begin
        bank_request[b][i] = req_valid[i] & req_bank[i][b];
      end
    end
  end

  // Arbitrate each bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    pdaf_bank_arbiter u_arbiter (
      .clk            (clk),
      .rst            (rst),
      .writer_request (writer_request[b]),
      .request        (bank_request[b]),
      .grant          (bank_grant[b])
    );
  end

  // Return grants to the correlators
  always_comb begin
    grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant = grant | bank_grant[b];
    end
  end

  // Select the bank address
  logic [NUM_BANKS-1:0]      bank_access;
  logic [NUM_BANKS-1:0][7:0] granted_addr;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_access[b] = writer_request[b] | (|bank_grant[b]);
      granted_addr[b] = writer_request[b] ? wr_addr : 8'h00;
      for (int i = 0; i < NUM_CORR; i++) begin
        granted_addr[b] = granted_addr[b] | (req_addr[i] & {8{bank_grant[b][i]}});
      end
    end
  end

  // Bank address registers with the read owner
  logic [NUM_BANKS-1:0][NUM_CORR-1:0] owner_address;
  logic [NUM_BANKS-1:0][NUM_CORR-1:0] owner_read;
  logic [NUM_BANKS-1:0][NUM_CORR-1:0] owner_output;
  logic [63:0]                        write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
      ram_we <= '0;
      owner_address <= '0;
    end else begin
      ram_ce <= bank_access;
      ram_we <= writer_request;
      owner_address <= bank_grant;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= granted_addr;
    write_data <= wr_data;
  end

  // One write data register feeds every bank, since the writer writes one
  // bank a cycle.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      ram_wdata[b] = write_data;
    end
  end

  // Follow each read through the SRAM
  logic [NUM_BANKS-1:0][63:0] bank_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_read <= '0;
      owner_output <= '0;
    end else begin
      owner_read <= owner_address;
      owner_output <= owner_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_output <= ram_rdata;
  end

  // Return mux and transport registers
  logic [NUM_CORR-1:0]        return_valid;
  logic [NUM_CORR-1:0][63:0]  return_data;

  always_comb begin
    for (int i = 0; i < NUM_CORR; i++) begin
      return_valid[i] = 1'b0;
      return_data[i] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        return_valid[i] = return_valid[i] | owner_output[b][i];
        return_data[i] = return_data[i] | (bank_output[b] & {64{owner_output[b][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= return_data;
  end

endmodule
