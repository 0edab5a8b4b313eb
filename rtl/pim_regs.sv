// Register block: AHB-Lite slave on hclk, status and counters on clk, and the crossing between them.
module pim_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mac_issued,
  input  logic        stall_cycle,
  input  logic        tile_done,
  input  logic        illegal_cmd,
  input  logic        unexpected_beat,
  input  logic        run_active,
  input  logic        run_expects,
  input  logic        drain_active,
  input  logic        load_owed,
  input  logic [2:0]  credits_free,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata
);

  // CROSSING
  logic        request;
  logic [2:0]  request_index;
  logic        request_write;
  logic [2:0]  request_data;
  logic        acknowledge;
  logic [31:0] snapshot;
  logic        core_reset_n_h;
  logic        fabric_reset_n_c;

  pim_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .rst_n(rst_n),
    .core_reset_n_h(core_reset_n_h),
    .fabric_reset_n_c(fabric_reset_n_c),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .snapshot(snapshot)
  );

  pim_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mac_issued(mac_issued),
    .stall_cycle(stall_cycle),
    .tile_done(tile_done),
    .illegal_cmd(illegal_cmd),
    .unexpected_beat(unexpected_beat),
    .run_active(run_active),
    .run_expects(run_expects),
    .drain_active(drain_active),
    .load_owed(load_owed),
    .credits_free(credits_free),
    .hresetn(hresetn),
    .fabric_reset_n_c(fabric_reset_n_c),
    .core_reset_n_h(core_reset_n_h),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .snapshot(snapshot)
  );

endmodule
