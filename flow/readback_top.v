module readback_top (clk,
    hclk,
    rst_n,
    hresetn,
    vec_valid,
    vec_ready,
    vec_index,
    vec_weight,
    vec_mask,
    m_axis_tdata,
    m_axis_tvalid,
    m_axis_tready,
    m_axis_tlast,
    hsel,
    haddr,
    htrans,
    hwrite,
    hsize,
    hburst,
    hprot,
    hmastlock,
    hready,
    hwdata,
    hrdata,
    hreadyout,
    hresp,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input vec_valid;
 output vec_ready;
 input [79:0] vec_index;
 input [127:0] vec_weight;
 input [7:0] vec_mask;
 output [255:0] m_axis_tdata;
 output m_axis_tvalid;
 input m_axis_tready;
 output m_axis_tlast;
 input hsel;
 input [31:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [2:0] hburst;
 input [3:0] hprot;
 input hmastlock;
 input hready;
 input [31:0] hwdata;
 output [31:0] hrdata;
 output hreadyout;
 output hresp;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire block_vec_valid;
 wire block_vec_ready;
 wire block_tvalid;
 wire block_hsel;
 wire block_hreadyout;

 DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(clk),
    .D(vec_valid),
    .QN(block_vec_valid));
 DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk),
    .D(block_vec_ready),
    .QN(vec_ready));
 DFFHQNx1_ASAP7_75t_R tvalid_flop (.CLK(clk),
    .D(block_tvalid),
    .QN(m_axis_tvalid));
 DFFHQNx1_ASAP7_75t_R hsel_flop (.CLK(hclk),
    .D(hsel),
    .QN(block_hsel));
 DFFHQNx1_ASAP7_75t_R hreadyout_flop (.CLK(hclk),
    .D(block_hreadyout),
    .QN(hreadyout));
 henan_hist u_block (.clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .vec_valid(block_vec_valid),
    .vec_ready(block_vec_ready),
    .vec_index(vec_index),
    .vec_weight(vec_weight),
    .vec_mask(vec_mask),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(block_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .hsel(block_hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(block_hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
