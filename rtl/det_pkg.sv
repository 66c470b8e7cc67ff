// Foyle-DET shared constants
package det_pkg;

  // grid and map geometry
  localparam int BEATS = 1024;
  localparam int BINS = 16;
  localparam int DELAYS = 256;

  // window settings
  localparam int WINDOW_MIN = 8;
  localparam int WINDOW_MAX = 16;
  localparam logic [7:0] THRESHOLD_RESET = 8'h30;
  localparam logic [4:0] WINDOW_RESET = 5'd16;
  localparam logic [55:0] TEMPLATE_RESET = 56'h368636CC636863;

  // configuration addresses
  localparam logic [7:0] ADDR_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_TEMPLATE = 8'h03;
  localparam logic [7:0] ADDR_CAP = 8'h04;

  // window timeline, in clk edges after T0
  localparam int DONE_LATENCY = 20;
  localparam int REPORT_LATENCY = 2048;
  localparam int CANCEL_BUDGET = 24;

  // time reference
  localparam int TIME_BITS = 24;
  localparam int TIME_VALID_RUN = 8;

endpackage
