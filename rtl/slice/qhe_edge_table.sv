// Edge table and its port arbiter

module qhe_edge_table #(
  parameter int LANES = 4
) (
  input  logic               core_clk,
  input  logic               rst_n,

  input  logic               update_active,
  input  logic               update_done,

  // Binner reads and commits from the issue stage
  input  logic               issue_event,
  input  logic               issue_commit,
  input  logic [3:0]         issue_pixel,
  input  logic               issue_slot,
  input  logic [243:0]       staging,

  // Scan lanes
  input  logic [LANES-1:0]     lane_rd_req,
  input  logic [4*LANES-1:0]   lane_rd_pixel,
  output logic [LANES-1:0]     lane_rd_gnt,
  input  logic [LANES-1:0]     lane_wr_req,
  input  logic [4*LANES-1:0]   lane_wr_pixel,
  input  logic [256*LANES-1:0] lane_wr_data,
  output logic [LANES-1:0]     lane_wr_gnt,

  // Export
  input  logic               export_rd_req,
  input  logic [3:0]         export_rd_pixel,
  output logic               export_rd_gnt,
  output logic               table_write,
  output logic [3:0]         table_write_pixel,
  output logic [179:0]       table_write_edges,

  output logic [255:0]       rdata,
  output logic               init_busy
);

  // Default set: edge k at 256 k, every shift 4
  localparam logic [243:0] DEFAULT_SET = {
    {16{4'd4}},
    12'd3840, 12'd3584, 12'd3328, 12'd3072, 12'd2816, 12'd2560, 12'd2304, 12'd2048,
    12'd1792, 12'd1536, 12'd1280, 12'd1024, 12'd768, 12'd512, 12'd256
  };

  // Slot register
  logic cur_slot_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cur_slot_q <= 1'b0;
    end else if (update_done) begin
      cur_slot_q <= ~cur_slot_q;
    end
  end

  // Reset-time writes of the default set
  logic       init_busy_q;
  logic [3:0] init_pixel_q;

  // Lowest requesting lane
  logic [LANES-1:0] write_pick;
  logic [LANES-1:0] read_pick;
  logic [3:0]       write_pixel;
  logic [243:0]     write_data;
  logic [3:0]       read_pixel;

  assign write_pick = lane_wr_req & (~lane_wr_req + 1'b1);
  assign read_pick  = lane_rd_req & (~lane_rd_req + 1'b1);

  always_comb begin
    write_pixel = '0;
    write_data  = '0;
    read_pixel  = '0;
    for (int l = 0; l < LANES; l++) begin
      write_pixel = write_pixel | ({4{write_pick[l]}} & lane_wr_pixel[4*l +: 4]);
      write_data  = write_data | ({244{write_pick[l]}} & lane_wr_data[256*l +: 244]);
      read_pixel  = read_pixel | ({4{read_pick[l]}} & lane_rd_pixel[4*l +: 4]);
    end
  end

  // Port priority: issue stage, initialization, lane writes, lane reads, export reads
  logic use_issue;
  logic use_init;
  logic use_write;
  logic use_read;
  logic use_export;

  assign use_issue  = issue_event | issue_commit;
  assign use_init   = ~use_issue & init_busy_q;
  assign use_write  = ~use_issue & ~init_busy_q & (|lane_wr_req);
  assign use_read   = ~use_issue & ~init_busy_q & ~(|lane_wr_req) & (|lane_rd_req);
  assign use_export = ~use_issue & ~init_busy_q & ~(|lane_wr_req) & ~(|lane_rd_req) & export_rd_req;

  // Memory port
  logic         mem_ce;
  logic         mem_we;
  logic         mem_slot;
  logic [3:0]   mem_pixel;
  logic [243:0] mem_wdata;

  always_comb begin
    mem_ce    = 1'b1;
    mem_we    = 1'b0;
    mem_slot  = cur_slot_q;
    mem_pixel = issue_pixel;
    mem_wdata = write_data;
    if (issue_commit) begin
      mem_we    = 1'b1;
      mem_slot  = cur_slot_q ^ issue_slot;
      mem_wdata = staging;
    end else if (issue_event) begin
      mem_we    = 1'b0;
    end else if (init_busy_q) begin
      mem_we    = 1'b1;
      mem_pixel = init_pixel_q;
      mem_wdata = DEFAULT_SET;
    end else if (|lane_wr_req) begin
      mem_we    = 1'b1;
      mem_slot  = ~cur_slot_q;
      mem_pixel = write_pixel;
    end else if (|lane_rd_req) begin
      mem_pixel = read_pixel;
    end else if (export_rd_req) begin
      mem_slot  = cur_slot_q ^ update_active;
      mem_pixel = export_rd_pixel;
    end else begin
      mem_ce    = 1'b0;
    end
  end

  qhe_sram_64x256 u_memory (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  ({1'b0, mem_slot, mem_pixel}),
    .wdata ({12'd0, mem_wdata}),
    .rdata (rdata)
  );

  // Step through the pixels once after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_busy_q  <= 1'b1;
      init_pixel_q <= '0;
    end else if (use_init) begin
      init_busy_q  <= ~(&init_pixel_q);
      init_pixel_q <= init_pixel_q + 1'b1;
    end
  end

  // Grants
  assign lane_wr_gnt   = write_pick & {LANES{use_write}};
  assign lane_rd_gnt   = read_pick & {LANES{use_read}};
  assign export_rd_gnt = use_export;

  // Written sets for the export
  assign table_write       = use_write;
  assign table_write_pixel = write_pixel;
  assign table_write_edges = write_data[179:0];
  assign init_busy         = init_busy_q;

endmodule
