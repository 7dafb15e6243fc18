module pcc_axis_in #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             root_clk,
  input  logic             unit_en,
  input  logic             scan_en,
  input  logic             s_tvalid,
  output logic             s_tready,
  input  logic [WIDTH-1:0] s_tdata,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic accept;
  logic data_clk;

  // m_ready comes from registered frame state alone, so tready needs no second entry behind it;
  // tready also falls with the reset itself, so no beat is taken while the core is in reset
  assign s_tready = rst_n & m_ready;
  assign accept = s_tvalid & s_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (m_ready || !m_valid) begin
      m_valid <= accept;
    end
  end

  pcc_clock_gate u_data_gate (
    .clk     (root_clk),
    .en      (unit_en & (accept | ~rst_n)),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_data <= s_tdata;
  end

endmodule
