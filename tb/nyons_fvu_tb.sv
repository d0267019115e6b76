`timescale 1ns/1ps

module nyons_fvu_tb;
  import nyons_fvu_model::*;

  localparam int DIRECTIONS = 4;  // kept equal to the default of nyons_fvu

  // REGISTER MAP
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_EVENTS = 'h00C;
  localparam int ADDR_IRQ_ENABLE = 'h010;
  localparam int ADDR_H_ACTIVE = 'h014;
  localparam int ADDR_V_ACTIVE = 'h018;
  localparam int ADDR_H_BLANK = 'h01C;
  localparam int ADDR_V_BLANK = 'h020;
  localparam int ADDR_TABLE_WINDOW = 'h024;
  localparam int ADDR_WARP = 'h028;
  localparam int ADDR_EDGE_THRESHOLD = 'h02C;
  localparam int ADDR_FEATHER_INSET = 'h030;
  localparam int ADDR_FEATHER_HALF = 'h034;
  localparam int ADDR_GAZE = 'h038;
  localparam int ADDR_BIST_CONTROL = 'h040;
  localparam int ADDR_BIST_RESULT = 'h044;
  localparam int ADDR_TABLE = 'h400;

  localparam logic [31:0] ID_VALUE = 32'h4E46_5501;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;
  localparam int AUTO = -2;

  localparam int EVENT_WINDOW_START = 0;
  localparam int EVENT_BIST_END = 1;
  localparam int EVENT_RANGE_QUARTER = 4;
  localparam int EVENT_RANGE_HALF = 5;
  localparam int EVENT_UNDERRUN_QUARTER = 8;

  localparam int IDLE = 0;
  localparam int RUNNING = 1;
  localparam int SEARCH = 2;

  // OPTIONS
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941;
  longint cycle_limit = 64'd4_000_000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_phase = 1'b0;
  logic stream_valid[3];
  logic stream_sof[3];
  logic [127:0] stream_data[3];
  logic stream_ready[3];
  logic [11:0] gaze_x = '0;
  logic [11:0] gaze_y = '0;
  logic gaze_valid = 1'b0;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;
  logic irq;
  logic [29:0] pixel_data;
  logic pixel_de;
  logic pixel_hsync;
  logic pixel_vsync;
  logic [23:0] scan_out;

  nyons_fvu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .quarter_valid(stream_valid[0]),
    .quarter_sof(stream_sof[0]),
    .quarter_data(stream_data[0]),
    .quarter_ready(stream_ready[0]),
    .half_valid(stream_valid[1]),
    .half_sof(stream_sof[1]),
    .half_data(stream_data[1]),
    .half_ready(stream_ready[1]),
    .inset_valid(stream_valid[2]),
    .inset_sof(stream_sof[2]),
    .inset_data(stream_data[2]),
    .inset_ready(stream_ready[2]),
    .gaze_x(gaze_x),
    .gaze_y(gaze_y),
    .gaze_valid(gaze_valid),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .irq(irq),
    .pixel_data(pixel_data),
    .pixel_de(pixel_de),
    .pixel_hsync(pixel_hsync),
    .pixel_vsync(pixel_vsync),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // ERRORS AND RANDOM NUMBERS
  int errors = 0;
  longint cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors == 40) $display("BENCH ERROR: further errors are counted only");
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CLOCK, CYCLE COUNT AND AXI PHASE
  // cycle counts rising edges; between edge k and k+1 it reads k. The bench drives every input
  // at the falling edge and samples every output there, so edge k+1 sees what was driven in cycle k.
  int axi_parity = 0;  // core edges with (edge + axi_parity) even are AXI clock edges
  event stepped;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit axi_edge(longint edge_number);
    return ((edge_number + axi_parity) & 1) == 0;
  endfunction

  // RESET
  longint reset_fall = 1;       // first edge that samples rst_n low
  longint reset_rise = 0;       // first edge that samples rst_n high again
  longint axi_reset_fall = 1;
  longint axi_reset_rise = 0;
  longint axi_window_start = 0; // the AXI monitor stands aside from here; 0 at power-up
  int reset_hold = 0;           // cycles left with rst_n low
  int resets_done = 0;

  function automatic longint next_axi_edge(longint edge_number);
    return axi_edge(edge_number) ? edge_number : edge_number + 1;
  endfunction

  // The core logic is in reset at edges reset_fall + 3 .. reset_rise + 2. An AXI access sees the
  // state from before its edge; one edge either side is left open.
  function automatic bit core_in_reset(longint edge_number);
    return edge_number >= reset_fall + 4 && (reset_rise <= reset_fall || edge_number <= reset_rise + 2);
  endfunction

  function automatic bit near_core_reset(longint edge_number);
    return edge_number >= reset_fall - 1 && (reset_rise <= reset_fall || edge_number <= reset_rise + 3);
  endfunction

  function automatic bit in_axi_reset_window(longint c);
    return c >= axi_window_start && (axi_reset_rise <= axi_reset_fall || c <= axi_reset_rise + 10);
  endfunction

  // The divider's phase register and the gate's latch power up unknown, so edge 1 may or may not
  // clock the AXI domain. Count the power-up reset from the first AXI edge at or after edge 2,
  // which follows the axi_phase driven here; an extra edge 1 only makes the reset act earlier.
  function automatic longint power_up_axi_reset_fall();
    return next_axi_edge(2);
  endfunction

  // SHADOW REGISTERS
  logic [31:0] shadow[int];
  logic [31:0] table_shadow[256];
  longint settings_written = -100;

  function automatic logic [31:0] field_mask(int addr);
    case (addr)
      ADDR_CONTROL: return 32'h1;
      ADDR_IRQ_ENABLE: return 32'h3;
      ADDR_H_ACTIVE, ADDR_V_ACTIVE, ADDR_H_BLANK, ADDR_V_BLANK: return 32'hFFF;
      ADDR_TABLE_WINDOW: return 32'hFF;
      ADDR_WARP: return 32'h1F;
      ADDR_EDGE_THRESHOLD: return 32'hFFFF;
      ADDR_FEATHER_INSET, ADDR_FEATHER_HALF: return 32'hFFFF_01FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow[ADDR_CONTROL] = 0;
    shadow[ADDR_IRQ_ENABLE] = 0;
    shadow[ADDR_H_ACTIVE] = 2880;
    shadow[ADDR_V_ACTIVE] = 2880;
    shadow[ADDR_H_BLANK] = 16;
    shadow[ADDR_V_BLANK] = 1195;
    shadow[ADDR_TABLE_WINDOW] = 8;
    shadow[ADDR_WARP] = 16;
    shadow[ADDR_EDGE_THRESHOLD] = 32'h40;
    shadow[ADDR_FEATHER_INSET] = 32'h0800_0020;
    shadow[ADDR_FEATHER_HALF] = 32'h0800_0020;
  endfunction

  function automatic bit is_rw(int addr);
    return field_mask(addr) != 0;
  endfunction

  function automatic bit is_mapped(int addr);
    return (addr <= ADDR_GAZE) || addr == ADDR_BIST_CONTROL || addr == ADDR_BIST_RESULT ||
           (addr >= ADDR_TABLE && addr <= 'h7FC);
  endfunction

  function automatic settings_t shadow_settings();
    return effective_settings(shadow[ADDR_H_ACTIVE], shadow[ADDR_V_ACTIVE], shadow[ADDR_H_BLANK],
                              shadow[ADDR_V_BLANK], shadow[ADDR_TABLE_WINDOW], shadow[ADDR_WARP],
                              shadow[ADDR_EDGE_THRESHOLD], shadow[ADDR_FEATHER_INSET], shadow[ADDR_FEATHER_HALF]);
  endfunction

  // SOURCE IMAGES
  fvu_image images[int];
  int next_content = 1;

  function automatic int new_content(bit flat = 0);
    int id = next_content++;
    int unsigned image_seed = hash3(seed, id, 32'h0F0F);
    pixel_t colour = image_seed[29:0];
    fvu_image image = new(image_seed, flat, colour);
    images[id] = image;
    return id;
  endfunction

  // BIST STATE
  bit bist_running = 0;
  longint bist_started = 0;
  bit bist_done_expected = 0;
  bit bist_done_known = 1;

  // DMA JOB OF ONE LAYER AND FRAME
  // A held job stops after the first beat of hold_line until hold_release (-1: not yet known).
  class dma_job;
    int layer;
    int content;
    int lines;
    int gap_percent;
    int hold_line = -1;
    longint hold_release = -1;
  endclass

  // RASTER AND PIXEL CHECKER
  class frame_record;
    int index;
    longint start;
    settings_t cfg;
    int gx;
    int gy;
    int h_total;
    longint probe;
    logic [31:0] entries[256];
    fvu_frame model;
    int content[3];
    int lines[3];
    bit resolved;
    bit table_taken;
    bit unchecked_line[int];       // lines whose pixel values are not specified
  endclass

  class frame_plan;
    int gx;
    int gy;
    logic [31:0] entries[256];
    int content[3];
    int lines[3];
    int gap_percent;
    bit late;                      // lines arrive late: pixel values unspecified
    bit unchecked_line[int];
    fvu_frame model;
    dma_job job[3];
  endclass

  typedef struct {
    longint at;
    pixel_t data;
    bit de;
    bit hsync;
    bit vsync;
    bit check_data;
    int x;
    int y;
    int frame;
  } expected_t;

  int raster_mode = IDLE;
  longint next_start = 0;
  longint display_change = -100;   // core edge of the last change of display_active
  bit display_active = 0;
  frame_record current_frame;
  frame_record previous_frame;
  frame_plan planned[$];
  expected_t expected_q[$];
  int frames_started = 0;
  int frames_completed = 0;
  int last_gaze_x = 0;
  int last_gaze_y = 0;
  longint judge_from = 6;
  longint pixels_checked = 0;
  longint short_pixels = 0;
  bit allow_short = 0;
  int mismatches = 0;
  longint weight_count[2][3];
  bit predicted_range[2];
  longint first_vsync = -1;
  longint last_hsync = -1;
  longint line_cycles = 0;
  longint active_begin_ns = -1;
  longint active_end_ns = -1;

  // SOF BEAT LOG
  typedef struct {
    longint at;
    int layer;
    int content;
    int lines;
  } sof_entry_t;
  sof_entry_t sof_log[$];

  // GAZE
  typedef struct {
    longint at;
    int x;
    int y;
  } gaze_sample_t;
  gaze_sample_t gaze_plan[$];
  gaze_sample_t gaze_log[$];

  function automatic bit held_gaze(longint limit, output int x, output int y);
    for (int i = gaze_log.size() - 1; i >= 0; i--) begin
      if (gaze_log[i].at < limit) begin
        x = gaze_log[i].x;
        y = gaze_log[i].y;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void begin_frame(longint n);
    frame_record f = new;
    settings_t s = shadow_settings();
    int x;
    int y;
    f.index = frames_started;
    f.start = n;
    f.cfg = s;
    f.h_total = s.h_active + s.h_blank;
    f.probe = n + longint'(s.table_window) * f.h_total;
    if (!held_gaze(n, x, y)) fail("bench: a frame starts with no gaze sample since reset");
    f.gx = x > 2879 ? 2879 : x;
    f.gy = y > 2879 ? 2879 : y;
    if (settings_written >= n - 4) fail("bench: settings written too close to a frame start");
    previous_frame = current_frame;
    current_frame = f;
    next_start = n + longint'(s.v_blank + s.v_active) * f.h_total;
    frames_started++;
    if (!display_active) display_change = n;
    display_active = 1;
  endfunction

  function automatic void stop_raster(longint n);
    raster_mode = IDLE;
    if (display_active) display_change = n;
    display_active = 0;
    if (current_frame != null) begin
      last_gaze_x = current_frame.gx;
      last_gaze_y = current_frame.gy;
    end
    previous_frame = current_frame;
    current_frame = null;
  endfunction

  function automatic void resolve_frame(frame_record f, longint n);
    frame_plan p;
    bit found[3];
    fvu_frame m;
    settings_t s = f.cfg;
    found = '{0, 0, 0};
    while (sof_log.size() > 0 && sof_log[0].at <= n) begin
      sof_entry_t e = sof_log.pop_front();
      if (e.at < f.start || found[e.layer]) begin
        fail($sformatf("layer %0d sof beat taken at edge %0d, outside the probe window of frame %0d",
                       e.layer, e.at, f.index));
      end else begin
        if (e.at < f.probe - 2)
          fail($sformatf("layer %0d sof beat taken at edge %0d, before the line-0 probe at %0d", e.layer,
                         e.at, f.probe));
        found[e.layer] = 1;
        f.content[e.layer] = e.content;
        f.lines[e.layer] = e.lines;
      end
    end
    if (planned.size() > 0) p = planned.pop_front();
    m = new(s, f.gx, f.gy, DIRECTIONS);
    for (int i = 0; i < 256; i++) m.entries[i] = f.entries[i];
    for (int layer = 0; layer < 3; layer++) begin
      if (!found[layer]) begin
        fail($sformatf("frame %0d: no sof beat of layer %0d was taken before line 0", f.index, layer));
        f.content[layer] = 0;
        f.lines[layer] = 0;
      end
      if (!images.exists(f.content[layer])) void'(new_content(1));
      m.image[layer] = images.exists(f.content[layer]) ? images[f.content[layer]] : images[next_content - 1];
      m.lines_sent[layer] = f.lines[layer];
      if (p != null) if (p.late) m.lines_sent[layer] = 0;
    end
    if (p != null) f.unchecked_line = p.unchecked_line;
    m.prepare();
    f.model = m;
    f.resolved = 1;
    if (p != null) begin
      if (p.gx != f.gx || p.gy != f.gy || p.content[0] != f.content[0] || p.content[1] != f.content[1] ||
          p.content[2] != f.content[2] || p.model.cfg != f.cfg)
        fail($sformatf("bench: frame %0d differs from its plan (gaze %0d,%0d plan %0d,%0d; content %0d %0d %0d plan %0d %0d %0d)",
                       f.index, f.gx, f.gy, p.gx, p.gy, f.content[0], f.content[1], f.content[2],
                       p.content[0], p.content[1], p.content[2]));
      for (int i = 0; i <= m.highest_index(); i++)
        if (p.entries[i] !== f.entries[i]) begin
          fail($sformatf("bench: frame %0d table entry %0d is %h, plan %h", f.index, i, f.entries[i], p.entries[i]));
          break;
        end
    end
  endfunction

  function automatic void raster_advance(longint n);
    frame_record f;
    longint position;
    int line;
    int x;
    if (raster_mode == RUNNING && n == next_start) begin
      if (current_frame != null) frames_completed++;
      if (shadow[ADDR_CONTROL][0] && !bist_running && !core_in_reset(n)) begin_frame(n);
      else stop_raster(n);
    end
    if (raster_mode != RUNNING || current_frame == null) return;
    f = current_frame;
    position = n - f.start;
    line = int'(position / f.h_total);
    x = int'(position % f.h_total);
    if (n == f.probe) begin
      for (int i = 0; i < 256; i++) f.entries[i] = table_shadow[i];
      f.table_taken = 1;
    end
    if (line >= f.cfg.v_blank && x < f.cfg.h_active) begin
      expected_t e;
      int y = line - f.cfg.v_blank;
      bit range_quarter;
      bit range_half;
      if (!f.table_taken) begin
        for (int i = 0; i < 256; i++) f.entries[i] = table_shadow[i];
        f.table_taken = 1;
      end
      if (!f.resolved) resolve_frame(f, n);
      e.at = n + 26;
      e.de = 1;
      e.hsync = x == 0;
      e.vsync = x == 0 && y == 0;
      e.x = x;
      e.y = y;
      e.frame = f.index;
      e.data = f.model.expected(x, y, range_quarter, range_half);
      begin
        int wi = f.model.inset_weight(x, y);
        int wh = f.model.half_weight(x, y);
        weight_count[0][wi == 0 ? 0 : wi == 32'hFFFF ? 2 : 1]++;
        weight_count[1][wh == 0 ? 0 : wh == 32'hFFFF ? 2 : 1]++;
      end
      e.check_data = !f.model.line_short(y) && !f.unchecked_line.exists(y);
      if (e.check_data) begin
        predicted_range[0] |= range_quarter;
        predicted_range[1] |= range_half;
      end
      expected_q.push_back(e);
    end
  endfunction

  // A frame that starts on its own after a BIST run: its start is found from the first pixel.
  function automatic void search_frame(longint n);
    settings_t s = shadow_settings();
    int h_total = s.h_active + s.h_blank;
    longint start = n - 26 - longint'(s.v_blank) * h_total;
    if (!(pixel_de === 1'b1)) return;
    if (!(pixel_vsync === 1'b1)) fail("first pixel after a BIST run without pixel_vsync");
    raster_mode = RUNNING;
    next_start = start;
    for (longint m = start; m < n; m++) raster_advance(m);
    $display("frame after the BIST run starts at edge %0d", start);
  endfunction

  function automatic bit judged(longint n);
    return n >= judge_from && !(n >= reset_fall && n < reset_fall + 5);
  endfunction

  function automatic void compare_pixels(longint n);
    expected_t e;
    e = '{at: n, data: 0, de: 0, hsync: 0, vsync: 0, check_data: 1, x: -1, y: -1, frame: -1};
    while (expected_q.size() > 0 && expected_q[0].at < n) void'(expected_q.pop_front());
    if (expected_q.size() > 0 && expected_q[0].at == n) e = expected_q.pop_front();
    if (pixel_hsync === 1'b1 && pixel_de === 1'b1) begin
      if (pixel_vsync !== 1'b1 && last_hsync >= 0 && n - last_hsync > line_cycles) line_cycles = n - last_hsync;
      last_hsync = n;
    end
    if (!judged(n)) return;
    if (e.de) begin
      pixels_checked++;
      if (!e.check_data) short_pixels++;
      if (active_begin_ns < 0) active_begin_ns = longint'($realtime);
      active_end_ns = longint'($realtime);
    end
    if (pixel_de !== e.de || pixel_hsync !== e.hsync || pixel_vsync !== e.vsync ||
        (e.check_data && pixel_data !== e.data)) begin
      mismatches++;
      if (mismatches <= 12) begin
        string where = e.de ? $sformatf("frame %0d pixel (%0d, %0d)", e.frame, e.x, e.y) : "blank cycle";
        fail($sformatf("%s: got de %b hs %b vs %b data %h, expected de %b hs %b vs %b data %h%s", where,
                       pixel_de, pixel_hsync, pixel_vsync, pixel_data, e.de, e.hsync, e.vsync, e.data,
                       e.check_data ? "" : " (data unspecified)"));
        if (e.de && mismatches <= 3) explain_pixel(e);
      end else begin
        errors++;
      end
    end
  endfunction

  function automatic void explain_pixel(expected_t e);
    frame_record f = previous_frame;
    int sx;
    int sy;
    if (current_frame != null) if (current_frame.index == e.frame) f = current_frame;
    if (f == null) return;
    if (f.model == null) return;
    for (int layer = 0; layer < 2; layer++) begin
      f.model.warp(layer, e.x - f.gx, e.y - f.gy, sx, sy);
      $display("  layer %0d: source position %0d.%0d, %0d.%0d (1/64), R0 %0d", layer, sx >>> 6, sx & 63,
               sy >>> 6, sy & 63, f.model.first_row(layer, e.y));
    end
    $display("  gaze (%0d, %0d), weights inset %h half %h, content %0d %0d %0d", f.gx, f.gy,
             f.model.inset_weight(e.x, e.y), f.model.half_weight(e.x, e.y), f.content[0], f.content[1], f.content[2]);
  endfunction

  // AXI4-LITE MANAGER
  class axi_request;
    bit write;
    int addr;
    logic [31:0] data;
    logic [3:0] strb;
    int addr_delay;
    int data_delay;
    int response_delay;
    int expect_resp;
    bit check;
    logic [1:0] resp;
    logic [31:0] rdata;
    longint performed;
    longint addr_edge;
    longint data_edge;
    bit addr_done;
    bit data_done;
    bit response_seen;
    bit done;
    bit aborted;
    int expect_used;
    function new(bit write, int addr, logic [31:0] data, logic [3:0] strb);
      this.write = write;
      this.addr = addr;
      this.data = data;
      this.strb = strb;
      expect_resp = AUTO;
      check = 1;
      addr_delay = 0;
      data_delay = 0;
      response_delay = 0;
      performed = -1;
    endfunction
  endclass

  bit axi_event[6];               // handshakes at the coming edge: aw, w, b, ar, r, and a write performed
  bit beat_event[3];
  axi_request write_queue[$];
  axi_request read_queue[$];
  axi_request write_now;
  axi_request read_now;
  longint last_write_response = -100;
  longint last_read_response = -100;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  bit bvalid_seen = 0;
  bit rvalid_seen = 0;

  function automatic int window_response(longint e);
    // Table writes while the display runs are accepted only inside the frame's window.
    frame_record f = current_frame;
    longint open_end;
    if (raster_mode == SEARCH) return ANY;
    if (!display_active) return (e - display_change <= 6) ? ANY : OKAY;
    if (e - display_change <= 6) return ANY;
    if (f == null) return ANY;
    open_end = f.start + longint'(f.cfg.table_window) * f.h_total - 8;
    if (next_start - e <= 6 && raster_mode == RUNNING) return ANY;
    if (e <= f.start + 4) return ANY;
    if (e > f.start + 4 && e < open_end - 4) return OKAY;
    if (e >= open_end - 4 && e <= open_end + 4) return ANY;
    return SLVERR;
  endfunction

  function automatic int expected_write_response(axi_request r, longint e);
    int addr = r.addr & 'hFFC;
    if (!is_mapped(addr)) return SLVERR;
    if (addr >= ADDR_TABLE) begin
      if (r.strb != 4'hF) return SLVERR;
      if (core_in_reset(e)) return SLVERR;
      if (near_core_reset(e)) return ANY;
      if (bist_running) return (e - bist_started < 2400) ? SLVERR : ANY;
      return window_response(e);
    end
    if (addr == ADDR_BIST_CONTROL && r.strb[0] && r.data[0]) begin
      if (core_in_reset(e)) return SLVERR;
      if (near_core_reset(e)) return ANY;
      if (bist_running) return (e - bist_started < 2400) ? SLVERR : ANY;
      if (raster_mode == SEARCH) return ANY;
      if (display_active) return (e - display_change <= 6) ? ANY : SLVERR;
      return (e - display_change <= 6) ? ANY : OKAY;
    end
    return OKAY;
  endfunction

  function automatic void apply_write(axi_request r, longint e);
    int addr = r.addr & 'hFFC;
    logic [31:0] bytes;
    if (r.resp != OKAY) return;
    bytes = {{8{r.strb[3]}}, {8{r.strb[2]}}, {8{r.strb[1]}}, {8{r.strb[0]}}};
    if (addr >= ADDR_TABLE) begin
      table_shadow[(addr - ADDR_TABLE) / 4] = r.data;
      return;
    end
    if (is_rw(addr)) begin
      logic [31:0] mask = bytes & field_mask(addr);
      shadow[addr] = (shadow[addr] & ~mask) | (r.data & mask);
      if (addr != ADDR_CONTROL && addr != ADDR_IRQ_ENABLE) begin
        settings_written = e;
        if (raster_mode == RUNNING && (next_start - e <= 4 && next_start - e >= -4))
          fail("bench: settings written at a frame boundary");
      end
      if (addr == ADDR_CONTROL) begin
        if (raster_mode == RUNNING && next_start - e <= 4 && next_start - e >= -4)
          fail("bench: display enable written at a frame boundary");
        if (shadow[ADDR_CONTROL][0] && raster_mode == IDLE) begin
          if (bist_running) begin
            raster_mode = SEARCH;
          end else begin
            raster_mode = RUNNING;
            next_start = e + 1;
          end
        end
      end
    end
    if (addr == ADDR_BIST_CONTROL && r.strb[0] && r.data[0]) begin
      bist_running = 1;
      bist_started = e;
      bist_done_expected = 0;
      bist_done_known = 1;
    end
  endfunction

  function automatic void expected_read(int raw_addr, longint e, output logic [31:0] value,
                                        output logic [31:0] mask, output int resp);
    int addr = raw_addr & 'hFFC;
    value = 0;
    mask = 32'hFFFF_FFFF;
    resp = OKAY;
    if (!is_mapped(addr) || addr >= ADDR_TABLE) begin
      resp = SLVERR;
      return;
    end
    case (addr)
      ADDR_ID: value = ID_VALUE;
      ADDR_STATUS: begin
        mask = 32'hFFFF_FFE0;
        if (e - display_change > 6 && raster_mode != SEARCH) begin
          mask[0] = 1;
          value[0] = display_active;
        end
        if (!bist_running || e - bist_started < 2400) begin
          mask[2] = 1;
          value[2] = bist_running;
        end
        if (!bist_running && bist_done_known) begin
          mask[3] = 1;
          value[3] = bist_done_expected;
        end
        if (bist_running && e - bist_started < 2400) begin
          mask[3] = 1;
          value[3] = 0;
        end
        if (!near_core_reset(e)) mask[4] = 1;
        if (raster_mode == RUNNING && current_frame != null) begin
          longint open_end = current_frame.start + longint'(current_frame.cfg.table_window) * current_frame.h_total - 8;
          if (e - current_frame.start > 6 && (e < open_end - 6 || e > open_end + 6) && next_start - e > 6) begin
            mask[1] = 1;
            value[1] = e < open_end;
          end
        end
      end
      ADDR_EVENTS: mask = 32'hFFFF_F8CC;
      ADDR_GAZE: begin
        mask = 32'hF000_F000;
        if (raster_mode == IDLE && e - display_change > 6) begin
          mask = 32'hFFFF_FFFF;
          value = {4'd0, 12'(last_gaze_y), 4'd0, 12'(last_gaze_x)};
        end else if (raster_mode == RUNNING && current_frame != null) begin
          if (e - current_frame.start > 6 && next_start - e > 6) begin
            mask = 32'hFFFF_FFFF;
            value = {4'd0, 12'(current_frame.gy), 4'd0, 12'(current_frame.gx)};
          end
        end
      end
      ADDR_BIST_CONTROL: value = 0;
      ADDR_BIST_RESULT: mask = 32'hFFF8_0000;
      default: value = shadow[addr];
    endcase
  endfunction

  // A transfer with a beat taken before the AXI side entered reset is abandoned, as the block drops it.
  function automatic void axi_step(longint n);
    axi_request w;
    axi_request r;
    bit reset_window = in_axi_reset_window(n);

    // read channel
    if (read_now == null && read_queue.size() > 0) read_now = read_queue.pop_front();
    r = read_now;
    if (rvalid === 1'b1 && !reset_window) begin
      if (r == null) fail("rvalid without a read in progress");
      else if (!r.addr_done) fail("rvalid without a read in progress");
    end
    if (r != null) begin
      if (n >= axi_reset_fall && r.addr_done && r.addr_edge < axi_reset_fall + 6 && !r.done) begin
        r.aborted = 1;
        r.done = 1;
        read_now = null;
        r = null;
        arvalid = 0;
        rready = 0;
      end
    end
    if (r != null) begin
      if (r.addr_done && !r.response_seen && rvalid === 1'b1) begin
        logic [31:0] value;
        logic [31:0] mask;
        int resp;
        r.response_seen = 1;
        r.performed = n - 1;
        r.rdata = rdata;
        r.resp = rresp;
        held_rdata = rdata;
        held_rresp = rresp;
        if (r.performed != r.addr_edge)
          fail($sformatf("read of %h performed at edge %0d, address taken at %0d", r.addr, r.performed, r.addr_edge));
        expected_read(r.addr, r.performed, value, mask, resp);
        if (r.check) begin
          if (rresp !== 2'(resp)) fail($sformatf("read of %h: rresp %0d, expected %0d", r.addr, rresp, resp));
          else if (((rdata ^ value) & mask) != 0)
            fail($sformatf("read of %h: rdata %h, expected %h (mask %h)", r.addr, rdata, value, mask));
        end
      end
      if (r.response_seen && rvalid === 1'b1 && (rdata !== held_rdata || rresp !== held_rresp))
        fail("rdata or rresp changed while rvalid was high");
      if (r.response_seen && rvalid !== 1'b1 && !r.done) fail("rvalid fell before the data was taken");
      if (r.addr_done && !r.done && arready === 1'b1) fail("arready high while a read is in progress");
      if (!r.addr_done) begin
        if (r.addr_delay > 0) begin
          r.addr_delay--;
          arvalid = 0;
        end else begin
          arvalid = 1;
          araddr = 12'(r.addr);
          if (arready === 1'b1) begin
            r.addr_done = 1;
            r.addr_edge = n + 1;
            axi_event[3] = 1;
          end
        end
        rready = 0;
      end else begin
        arvalid = 0;
        araddr = 12'(random32());
        if (r.response_seen && r.response_delay > 0) begin
          r.response_delay--;
          rready = 0;
        end else begin
          rready = r.response_seen;
          if (r.response_seen) begin
            axi_event[4] = 1;
            r.done = 1;
            last_read_response = n + 1;
            read_now = null;
          end
        end
      end
    end else begin
      arvalid = 0;
      rready = random32() % 2;
      if (!reset_window && n > 24 && n - last_read_response > 4 && arready !== 1'b1)
        fail("arready low with no read in progress");
    end

    // write channel
    if (write_now == null && write_queue.size() > 0) write_now = write_queue.pop_front();
    w = write_now;
    if (bvalid === 1'b1 && !reset_window) begin
      if (w == null) fail("bvalid without a write in progress");
      else if (!(w.addr_done && w.data_done)) fail("bvalid without a write in progress");
    end
    if (w != null) begin
      if (n >= axi_reset_fall && ((w.addr_done && w.addr_edge < axi_reset_fall + 6) ||
                                  (w.data_done && w.data_edge < axi_reset_fall + 6)) && !w.done) begin
        w.aborted = 1;
        w.done = 1;
        write_now = null;
        w = null;
        awvalid = 0;
        wvalid = 0;
        bready = 0;
      end
    end
    if (w != null) begin
      if (w.addr_done && w.data_done && !w.response_seen && bvalid === 1'b1) begin
        w.response_seen = 1;
        axi_event[5] = 1;
        w.performed = n - 1;
        w.resp = bresp;
        held_bresp = bresp;
        if (w.performed != (w.addr_edge > w.data_edge ? w.addr_edge : w.data_edge))
          fail($sformatf("write of %h performed at edge %0d, beats taken at %0d and %0d", w.addr, w.performed,
                         w.addr_edge, w.data_edge));
        w.expect_used = w.expect_resp == AUTO ? expected_write_response(w, w.performed) : w.expect_resp;
        if (w.check && w.expect_used != ANY && bresp !== 2'(w.expect_used))
          fail($sformatf("write of %h (data %h strb %b): bresp %0d, expected %0d", w.addr, w.data, w.strb, bresp,
                         w.expect_used));
        apply_write(w, w.performed);
      end
      if (w.response_seen && bvalid === 1'b1 && bresp !== held_bresp) fail("bresp changed while bvalid was high");
      if (w.response_seen && bvalid !== 1'b1 && !w.done) fail("bvalid fell before the response was taken");
      if (w.addr_done && !w.done && awready === 1'b1) fail("awready high while a write is in progress");
      if (w.data_done && !w.done && wready === 1'b1) fail("wready high while a write is in progress");
      if (!w.addr_done) begin
        if (w.addr_delay > 0) begin
          w.addr_delay--;
          awvalid = 0;
        end else begin
          awvalid = 1;
          awaddr = 12'(w.addr);
          if (awready === 1'b1) begin
            w.addr_done = 1;
            w.addr_edge = n + 1;
            axi_event[0] = 1;
          end
        end
      end else begin
        awvalid = 0;
        awaddr = 12'(random32());
      end
      if (!w.data_done) begin
        if (w.data_delay > 0) begin
          w.data_delay--;
          wvalid = 0;
        end else begin
          wvalid = 1;
          wdata = w.data;
          wstrb = w.strb;
          if (wready === 1'b1) begin
            w.data_done = 1;
            w.data_edge = n + 1;
            axi_event[1] = 1;
          end
        end
      end else begin
        wvalid = 0;
        wdata = random32();
        wstrb = 4'(random32());
      end
      if (w.response_seen) begin
        if (w.response_delay > 0) begin
          w.response_delay--;
          bready = 0;
        end else begin
          bready = 1;
          axi_event[2] = 1;
          w.done = 1;
          last_write_response = n + 1;
          write_now = null;
        end
      end else begin
        bready = 0;
      end
    end else begin
      awvalid = 0;
      wvalid = 0;
      bready = random32() % 2;
      if (!reset_window && n > 24 && n - last_write_response > 4 && (awready !== 1'b1 || wready !== 1'b1))
        fail("awready or wready low with no write in progress");
    end
  endfunction

  // LAYER STREAMS

  dma_job jobs[$];                 // jobs of all three layers, each layer taking its own in order
  dma_job job_now[3];
  int job_line[3];
  int job_beat[3];
  int gap_left[3];
  longint beats_taken[3];
  bit dma_flush_on_reset = 0;
  bit dma_flush_request[3];

  function automatic logic [127:0] beat_data(int content, int line, int beat);
    logic [127:0] data;
    fvu_image image = images[content];
    for (int k = 0; k < 4; k++) data[30 * k +: 30] = image.pixel(line, beat * 4 + k);
    data[127:120] = 8'(random32());
    return data;
  endfunction

  function automatic bit job_held(int layer, longint n);
    dma_job j = job_now[layer];
    if (j == null) return 0;
    if (j.hold_line < 0 || job_line[layer] != j.hold_line || job_beat[layer] != 1) return 0;
    return j.hold_release < 0 || n + 1 < j.hold_release;
  endfunction

  function automatic void dma_step(longint n);
    for (int layer = 0; layer < 3; layer++) begin
      if (dma_flush_request[layer]) begin
        dma_flush_request[layer] = 0;
        job_now[layer] = null;
        for (int i = jobs.size() - 1; i >= 0; i--) if (jobs[i].layer == layer) jobs.delete(i);
        gap_left[layer] = 0;
      end
      if (job_now[layer] == null) begin
        for (int i = 0; i < jobs.size(); i++) begin
          if (jobs[i].layer == layer) begin
            job_now[layer] = jobs[i];
            jobs.delete(i);
            job_line[layer] = 0;
            job_beat[layer] = 0;
            break;
          end
        end
      end
      if (gap_left[layer] > 0) begin
        gap_left[layer]--;
        stream_valid[layer] = 0;
        stream_sof[layer] = random32() % 2;
        stream_data[layer] = {4{random32()}};
      end else if (job_held(layer, n)) begin
        stream_valid[layer] = 0;
        stream_sof[layer] = random32() % 2;
        stream_data[layer] = {4{random32()}};
      end else if (job_now[layer] != null) begin
        dma_job j = job_now[layer];
        stream_valid[layer] = 1;
        stream_sof[layer] = job_line[layer] == 0 && job_beat[layer] == 0;
        stream_data[layer] = beat_data(j.content, job_line[layer], job_beat[layer]);
        if (stream_ready[layer] === 1'b1) begin
          beats_taken[layer]++;
          if (stream_sof[layer]) sof_log.push_back('{at: n + 1, layer: layer, content: j.content, lines: j.lines});
          job_beat[layer]++;
          if (job_beat[layer] == beats_per_line(layer)) begin
            job_beat[layer] = 0;
            job_line[layer]++;
            if (job_line[layer] == j.lines) job_now[layer] = null;
          end
          if (j.gap_percent >= 100) gap_left[layer] = j.gap_percent / 100;
          else if (j.gap_percent > 0 && random_range(0, 99) < j.gap_percent) gap_left[layer] = random_range(1, 3);
        end
      end else begin
        stream_valid[layer] = 0;
        stream_sof[layer] = random32() % 2;
        stream_data[layer] = {4{random32()}};
      end
    end
  endfunction

  function automatic bit dma_idle();
    for (int layer = 0; layer < 3; layer++)
      if (job_now[layer] != null) return 0;
    return jobs.size() == 0;
  endfunction

  // GAZE DRIVER
  function automatic void gaze_step(longint n);
    if (gaze_plan.size() > 0 && gaze_plan[0].at != 0 && gaze_plan[0].at < n + 1) begin
      fail("bench: a gaze sample missed its edge");
      void'(gaze_plan.pop_front());
    end
    if (gaze_plan.size() > 0 && (gaze_plan[0].at == 0 || gaze_plan[0].at == n + 1)) begin
      gaze_sample_t g = gaze_plan.pop_front();
      g.at = n + 1;
      gaze_valid = 1;
      gaze_x = 12'(g.x);
      gaze_y = 12'(g.y);
      gaze_log.push_back(g);
      if (gaze_log.size() > 64) void'(gaze_log.pop_front());
    end else begin
      gaze_valid = 0;
      gaze_x = 12'(random32());
      gaze_y = 12'(random32());
    end
  endfunction

  // RESET DRIVER AND RESET-WINDOW CHECKS
  typedef struct {
    int kind;      // 0 none, 1 at once, 2 on a stream beat, 3 on an AXI handshake
    int layer;     // stream, or AXI channel 0 aw, 1 w, 2 b, 3 ar, 4 r, 5 write performed
    int delay;     // cycles after the trigger
    int length;
  } reset_trigger_t;
  reset_trigger_t reset_trigger = '{kind: 0, layer: 0, delay: 0, length: 16};
  int trigger_countdown = -1;

  function automatic void enter_reset(longint n, int length);
    rst_n = 0;
    reset_fall = n + 1;
    axi_reset_fall = next_axi_edge(n + 1);
    axi_window_start = axi_reset_fall;
    reset_rise = 0;
    axi_reset_rise = 0;
    reset_hold = length;
    resets_done++;
    expected_q.delete();
    raster_mode = IDLE;
    if (display_active) display_change = n + 1;
    display_active = 0;
    current_frame = null;
    previous_frame = null;
    bist_running = 0;
    bist_done_expected = 0;
    bist_done_known = 1;
    gaze_log.delete();
    last_gaze_x = 0;
    last_gaze_y = 0;
    planned.delete();
    if (dma_flush_on_reset) dma_flush_request = '{1, 1, 1};
    $display("reset asserted for %0d cycles, first low edge %0d", length, n + 1);
  endfunction

  function automatic void reset_step(longint n);
    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n = 1;
        reset_rise = n + 1;
        axi_reset_rise = next_axi_edge(n + 1);
        shadow_reset();
        sof_log.delete();
        judge_from = n + 1;
      end
      return;
    end
    if (reset_trigger.kind != 0 && trigger_countdown < 0) begin
      bit hit = reset_trigger.kind == 1 ||
                (reset_trigger.kind == 2 && beat_event[reset_trigger.layer]) ||
                (reset_trigger.kind == 3 && axi_event[reset_trigger.layer]);
      if (hit) trigger_countdown = reset_trigger.delay;
    end
    if (trigger_countdown == 0) begin
      trigger_countdown = -1;
      reset_trigger.kind = 0;
      enter_reset(n, reset_trigger.length);
    end else if (trigger_countdown > 0) begin
      trigger_countdown--;
    end
  endfunction

  function automatic void reset_window_checks(longint n);
    bit core_window = n >= reset_fall + 2 && (reset_rise <= reset_fall || n <= reset_rise + 2);
    bit axi_window = n >= axi_reset_fall + 4 && (axi_reset_rise <= axi_reset_fall || n <= axi_reset_rise + 5);
    if (core_window && n > 2) begin
      for (int layer = 0; layer < 3; layer++)
        if (stream_ready[layer] !== 1'b0) fail($sformatf("layer %0d ready not low during reset", layer));
    end
    if (axi_window && n > 4) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
        fail("AXI ready or valid not low during reset");
    end
    if (n >= axi_reset_fall + 8 && (axi_reset_rise <= axi_reset_fall || n <= axi_reset_rise + 5) && irq !== 1'b0)
      fail("irq not low during reset");
  endfunction

  // BENCH STEP AT EVERY FALLING EDGE
  longint irq_rise = -1;
  logic irq_previous = 0;
  bit bist_watch = 0;
  bit readies_low_expected = 0;
  longint bist_ready_high = -1;

  // Layer readies must stay low during a BIST run; they may rise once the run ends, shortly before
  // the bist_end interrupt is seen.
  function automatic void check_bist_readies(longint end_seen, string what);
    if (bist_ready_high >= 0 && bist_ready_high < end_seen - 16)
      fail($sformatf("%s: a layer ready was high at cycle %0d during the BIST run", what, bist_ready_high));
    readies_low_expected = 0;
    bist_ready_high = -1;
  endfunction

  function automatic void step();
    longint n = cycle;
    if (raster_mode == SEARCH) search_frame(n);
    reset_window_checks(n);
    if (irq === 1'b1 && irq_previous !== 1'b1) irq_rise = n;
    irq_previous = irq;
    if (readies_low_expected && bist_ready_high < 0)
      for (int layer = 0; layer < 3; layer++)
        if (stream_ready[layer] !== 1'b0) bist_ready_high = n;
    axi_event = '{0, 0, 0, 0, 0, 0};
    beat_event = '{0, 0, 0};
    if (axi_edge(n + 1)) axi_step(n);
    raster_advance(n);
    compare_pixels(n);
    begin
      longint taken_before[3];
      for (int layer = 0; layer < 3; layer++) taken_before[layer] = beats_taken[layer];
      dma_step(n);
      for (int layer = 0; layer < 3; layer++) beat_event[layer] = beats_taken[layer] != taken_before[layer];
    end
    gaze_step(n);
    reset_step(n);
    axi_phase = !axi_edge(n + 1);
    if (n > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", n));
      finish_test();
    end
  endfunction

  always @(negedge clk) begin
    step();
    ->stepped;
  end

  // TEST HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_until(longint c);
    while (cycle < c) @(stepped);
  endtask

  task automatic axi_wait(axi_request r);
    while (!r.done) @(stepped);
  endtask

  task automatic axi_write(int addr, logic [31:0] data, logic [3:0] strb = 4'hF, int expect_resp = AUTO,
                           output axi_request r);
    r = new(1, addr, data, strb);
    r.expect_resp = expect_resp;
    write_queue.push_back(r);
    axi_wait(r);
  endtask

  task automatic axi_read(int addr, output axi_request r);
    r = new(0, addr, 0, 0);
    read_queue.push_back(r);
    axi_wait(r);
  endtask

  task automatic write_reg(int addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_request r;
    axi_write(addr, data, strb, AUTO, r);
  endtask

  task automatic read_reg(int addr, output logic [31:0] value);
    axi_request r;
    axi_read(addr, r);
    value = r.rdata;
  endtask

  task automatic expect_reg(int addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    logic [31:0] got;
    read_reg(addr, got);
    if (((got ^ value) & mask) != 0)
      fail($sformatf("%s register %h reads %h, expected %h (mask %h)", what, addr, got, value, mask));
  endtask

  typedef struct {
    logic [31:0] h_active;
    logic [31:0] v_active;
    logic [31:0] h_blank;
    logic [31:0] v_blank;
    logic [31:0] table_window;
    logic [31:0] warp;
    logic [31:0] edge_threshold;
    logic [31:0] feather_inset;
    logic [31:0] feather_half;
  } registers_t;

  function automatic registers_t make_registers(int h_active, int v_active, int h_blank, int v_blank,
                                                int table_window, int shift, int threshold = 'h40,
                                                logic [31:0] feather_inset = 32'h0800_0020,
                                                logic [31:0] feather_half = 32'h0800_0020);
    registers_t r;
    r.h_active = h_active;
    r.v_active = v_active;
    r.h_blank = h_blank;
    r.v_blank = v_blank;
    r.table_window = table_window;
    r.warp = shift;
    r.edge_threshold = threshold;
    r.feather_inset = feather_inset;
    r.feather_half = feather_half;
    return r;
  endfunction

  function automatic settings_t registers_settings(registers_t r);
    return effective_settings(r.h_active, r.v_active, r.h_blank, r.v_blank, r.table_window, r.warp,
                              r.edge_threshold, r.feather_inset, r.feather_half);
  endfunction

  task automatic program_registers(registers_t r);
    int addr[9] = '{ADDR_H_ACTIVE, ADDR_V_ACTIVE, ADDR_H_BLANK, ADDR_V_BLANK, ADDR_TABLE_WINDOW, ADDR_WARP,
                    ADDR_EDGE_THRESHOLD, ADDR_FEATHER_INSET, ADDR_FEATHER_HALF};
    logic [31:0] value[9] = '{r.h_active, r.v_active, r.h_blank, r.v_blank, r.table_window, r.warp,
                              r.edge_threshold, r.feather_inset, r.feather_half};
    for (int i = 0; i < 9; i++)
      if (shadow[addr[i]] !== (value[i] & field_mask(addr[i]))) write_reg(addr[i], value[i]);
  endtask

  class radial_table;
    logic [31:0] entry[256];
  endclass

  function automatic radial_table table_uniform(int quarter, int half);
    radial_table t = new;
    for (int i = 0; i < 256; i++) t.entry[i] = {16'(half), 16'(quarter)};
    return t;
  endfunction

  // Monotonic table: value(i) = v0 + (v1 - v0) * (i / 255) ^ 2
  function automatic radial_table table_curve(int quarter0, int quarter1, int half0, int half1);
    radial_table t = new;
    for (int i = 0; i < 256; i++) begin
      int q = quarter0 + ((quarter1 - quarter0) * i * i) / 65025;
      int h = half0 + ((half1 - half0) * i * i) / 65025;
      t.entry[i] = {16'(h), 16'(q)};
    end
    return t;
  endfunction

  task automatic load_table(radial_table t, bit all = 1);
    for (int i = 0; i < 256; i++)
      if (all || table_shadow[i] !== t.entry[i]) write_reg(ADDR_TABLE + 4 * i, t.entry[i]);
  endtask

  task automatic send_gaze(int x, int y, longint at = 0);
    gaze_sample_t g = '{at: at, x: x, y: y};
    gaze_plan.push_back(g);
    while (gaze_plan.size() > 0) @(stepped);
  endtask

  function automatic fvu_frame frame_model(registers_t r, int gx, int gy, radial_table t, int content[3]);
    settings_t s = registers_settings(r);
    int x = gx > 2879 ? 2879 : gx;
    int y = gy > 2879 ? 2879 : gy;
    fvu_frame f = new(s, x, y, DIRECTIONS);
    for (int i = 0; i < 256; i++) f.entries[i] = t.entry[i];
    for (int layer = 0; layer < 3; layer++) f.image[layer] = images[content[layer]];
    f.prepare();
    return f;
  endfunction

  // Queues the streams of one frame and records the plan the checker compares against.
  // lines[layer] < 0 sends what the frame needs; limits 1 asks for a frame within the table limit.
  function automatic frame_plan queue_frame(registers_t r, int gx, int gy, radial_table t, int gap_percent = 0,
                                            bit limits = 1, int quarter_lines = -1, int half_lines = -1,
                                            int inset_lines = -1, bit late = 0);
    frame_plan p = new;
    int content[3];
    int lines_override[3] = '{quarter_lines, half_lines, inset_lines};
    for (int layer = 0; layer < 3; layer++) content[layer] = new_content();
    p.model = frame_model(r, gx, gy, t, content);
    p.gx = p.model.gx;
    p.gy = p.model.gy;
    p.gap_percent = gap_percent;
    p.late = late;
    for (int i = 0; i < 256; i++) p.entries[i] = t.entry[i];
    for (int layer = 0; layer < 3; layer++) begin
      dma_job j;
      int margin = p.model.delivery_margin(layer, gap_percent >= 100 ? 10 + gap_percent / 10 : 10 + gap_percent / 3);
      j = new;
      j.layer = layer;
      p.content[layer] = content[layer];
      p.lines[layer] = lines_override[layer] >= 0 ? lines_override[layer] : p.model.lines_needed(layer);
      j.content = content[layer];
      j.lines = p.lines[layer];
      j.gap_percent = gap_percent;
      jobs.push_back(j);
      p.job[layer] = j;
      if (lines_override[layer] < 0 && margin < 48 && !late)
        fail($sformatf("bench: layer %0d of the frame at gaze (%0d, %0d) arrives late by estimate (margin %0d)",
                       layer, gx, gy, margin));
      if (layer < 2) begin
        int v = p.model.limit_violations(layer);
        if ((v & 2) != 0) fail($sformatf("bench: layer %0d column step beyond the table limit", layer));
        if (limits && v != 0) fail($sformatf("bench: layer %0d frame beyond the table limit (%0d)", layer, v));
      end
    end
    planned.push_back(p);
    $display("frame planned: gaze (%0d, %0d), lines %0d %0d %0d, R0 line 0: %0d %0d, margins %0d %0d %0d",
             p.gx, p.gy, p.lines[0], p.lines[1], p.lines[2], p.model.first_row(0, 0), p.model.first_row(1, 0),
             p.model.delivery_margin(0), p.model.delivery_margin(1), p.model.delivery_margin(2));
    return p;
  endfunction

  task automatic enable_display();
    write_reg(ADDR_CONTROL, 1);
  endtask

  task automatic wait_frame_start(int count);
    while (frames_started < count) @(stepped);
  endtask

  // Writes display_enable 0 during the running frame and waits until the raster stops.
  task automatic stop_display();
    if (raster_mode == RUNNING && next_start - cycle < 40) wait_until(next_start + 8);
    write_reg(ADDR_CONTROL, 0);
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
  endtask

  task automatic check_events(logic [31:0] value, logic [31:0] mask, string what);
    expect_reg(ADDR_EVENTS, value, mask, what);
  endtask

  // Compares the warp_range bits with the model's prediction since the last clear, then clears them.
  task automatic check_range_events(string what);
    logic [31:0] got;
    read_reg(ADDR_EVENTS, got);
    if (got[EVENT_RANGE_QUARTER] !== predicted_range[0] || got[EVENT_RANGE_HALF] !== predicted_range[1])
      fail($sformatf("%s: warp_range quarter %b half %b, model predicts %b %b", what, got[EVENT_RANGE_QUARTER],
                     got[EVENT_RANGE_HALF], predicted_range[0], predicted_range[1]));
    if (got[10:8] != 0 && !allow_short) fail($sformatf("%s: underrun bits %b", what, got[10:8]));
    write_reg(ADDR_EVENTS, 32'h30);
    predicted_range = '{0, 0};
  endtask

  task automatic check_clean_events(string what);
    logic [31:0] got;
    read_reg(ADDR_EVENTS, got);
    if (got[10:8] != 0) fail($sformatf("%s: underrun bits %b", what, got[10:8]));
    if (got[EVENT_RANGE_QUARTER] !== predicted_range[0] || got[EVENT_RANGE_HALF] !== predicted_range[1])
      fail($sformatf("%s: warp_range quarter %b half %b, model predicts %b %b", what, got[EVENT_RANGE_QUARTER],
                     got[EVENT_RANGE_HALF], predicted_range[0], predicted_range[1]));
  endtask

  // Runs planned frames back to back: settings and gaze of frame k+1 are written during frame k,
  // and a table that differs is written inside frame k+1's window.
  task automatic run_frames(registers_t regs[$], int gx[$], int gy[$], radial_table tables[$], int gap_percent = 0,
                            bit limits = 1);
    int base = frames_started;
    int count = regs.size();
    for (int k = 0; k < count; k++) void'(queue_frame(regs[k], gx[k], gy[k], tables[k], gap_percent, limits));
    program_registers(regs[0]);
    load_table(tables[0], 0);
    send_gaze(gx[0], gy[0]);
    enable_display();
    for (int k = 0; k < count; k++) begin
      wait_frame_start(base + k + 1);
      if (k > 0) load_table(tables[k], 0);
      wait_cycles(16);
      if (k + 1 < count) begin
        program_registers(regs[k + 1]);
        send_gaze(gx[k + 1], gy[k + 1]);
      end else begin
        write_reg(ADDR_CONTROL, 0);
      end
    end
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
  endtask

  task automatic initial_reset(int length);
    reset_fall = 1;
    axi_reset_fall = power_up_axi_reset_fall();
    axi_window_start = 0;
    reset_hold = length;
    rst_n = 0;
    wait_cycles(length + 12);
  endtask

  task automatic check_reset_values(string what);
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_CONTROL, 0, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_STATUS, 0, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_EVENTS, 0, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_IRQ_ENABLE, 0, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_H_ACTIVE, 2880, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_V_ACTIVE, 2880, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_H_BLANK, 16, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_V_BLANK, 1195, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_TABLE_WINDOW, 8, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_WARP, 16, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_EDGE_THRESHOLD, 32'h40, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_FEATHER_INSET, 32'h0800_0020, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_FEATHER_HALF, 32'h0800_0020, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_GAZE, 0, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_BIST_CONTROL, 0, 32'hFFFF_FFFF, what);
    expect_reg(ADDR_BIST_RESULT, 0, 32'hFFFF_FFFF, what);
    if (irq !== 1'b0) fail($sformatf("%s: irq high after reset", what));
  endtask

  // Cheap frame: 400-pixel lines, gaze on row 720 with a half scale of 1.0, so no line is dropped.
  function automatic registers_t cheap_registers(int v_active = 2, int table_window = 4);
    return make_registers(400, v_active, 16, table_window + 10, table_window, 18, 'h40, 32'h0400_0040,
                          32'h0100_0100);
  endfunction

  function automatic radial_table cheap_table();
    return table_curve(4096, 4000, 16384, 16300);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    registers_t regs[$];
    int gx[$];
    int gy[$];
    radial_table tables[$];
    radial_table t = table_curve(4096, 3100, 16384, 15200);
    regs.push_back(make_registers(2880, 6, 16, 46, 2, 16, 'h40, 32'h6000_0003, 32'h00C0_0100));
    regs.push_back(make_registers(2880, 6, 16, 46, 2, 16, 'h30, 32'h0500_0030, 32'h0090_00C0));
    gx = '{1477, 1403};
    gy = '{386, 385};
    tables = '{t, t};
    initial_reset(24);
    check_reset_values("after power-up reset");
    run_frames(regs, gx, gy, tables);
    check_clean_events("workload");
    $display("FIGURE line_cycles %0d", line_cycles);
    $display("FIGURE latency_cycles %0d", measured_latency);
    $display("FIGURE active_start_ns %0d", active_begin_ns);
    $display("FIGURE active_end_ns %0d", active_end_ns);
    if (line_cycles != 2896) fail($sformatf("line period %0d cycles, expected 2896", line_cycles));
    if (measured_latency != 26) fail($sformatf("latency %0d cycles, expected 26", measured_latency));
  endtask

  longint measured_latency = -1;
  longint first_strobe = -1;

  always @(stepped) begin
    if (first_strobe < 0 && current_frame != null)
      first_strobe = current_frame.start + longint'(current_frame.cfg.v_blank) * current_frame.h_total;
    if (measured_latency < 0 && first_strobe >= 0 && pixel_vsync === 1'b1) begin
      measured_latency = cycle - first_strobe;
      first_vsync = cycle;
    end
  end

  // BIST
  // March C- as each macro must see it: {data, write, address} per operation, with data 2 for a read
  function automatic void march_sequence(ref int unsigned operations[$]);
    int unsigned read = 2;
    operations.delete();
    for (int element = 0; element < 6; element++) begin
      bit down = element == 3 || element == 4;
      for (int step = 0; step < 256; step++) begin
        int address = down ? 255 - step : step;
        case (element)
          0: operations.push_back({21'd0, 1'b1, 8'(address)});
          1, 3: begin
            operations.push_back({21'(read), 1'b0, 8'(address)});
            operations.push_back({21'd1, 1'b1, 8'(address)});
          end
          2, 4: begin
            operations.push_back({21'(read), 1'b0, 8'(address)});
            operations.push_back({21'd0, 1'b1, 8'(address)});
          end
          default: operations.push_back({21'(read), 1'b0, 8'(address)});
        endcase
      end
    end
  endfunction

  function automatic string describe_access(int unsigned entry);
    if (entry[8]) return $sformatf("write %s to %0d", entry[31:9] == 0 ? "zeros" : entry[31:9] == 1 ? "ones" : "mixed data",
                                   entry[7:0]);
    return $sformatf("read of %0d", entry[7:0]);
  endfunction

  // Every macro must see exactly the March C- operations, addresses rising from 0 in the up elements.
  // The run begins with its first write. Reads of an idle macro before it or after the last
  // operation are no part of the run and are skipped.
  function automatic void check_march_order(string what);
    int unsigned expected[$];
    int unsigned access_log[string][$];
    int macros = 0;
    march_sequence(expected);
    foreach (fvu_tb_pkg::access_entry[i])
      access_log[fvu_tb_pkg::access_path[i]].push_back(fvu_tb_pkg::access_entry[i]);
    foreach (access_log[path]) begin
      int unsigned seen[$] = access_log[path];
      int first = 0;
      macros++;
      while (first < seen.size() && !seen[first][8]) first++;
      for (int i = 0; i < expected.size(); i++) begin
        if (first + i >= seen.size()) begin
          fail($sformatf("%s: %s saw %0d BIST operations, expected %0d", what, path, seen.size() - first,
                         expected.size()));
          break;
        end
        if (seen[first + i] != expected[i]) begin
          fail($sformatf("%s: BIST operation %0d at %s is a %s, expected a %s", what, i, path,
                         describe_access(seen[first + i]), describe_access(expected[i])));
          break;
        end
      end
      for (int i = first + expected.size(); i < seen.size(); i++)
        if (seen[i][8]) begin
          fail($sformatf("%s: %s after the BIST run at %s", what, describe_access(seen[i]), path));
          break;
        end
    end
    if (macros != 19) fail($sformatf("%s: %0d macros were accessed during BIST, expected 19", what, macros));
    fvu_tb_pkg::clear_access_log();
  endfunction

  task automatic run_bist(logic [18:0] expected_result, string what, output longint cycles_taken,
                          input bit check_order = 1);
    axi_request r;
    longint start;
    longint done_at = -1;
    write_reg(ADDR_IRQ_ENABLE, 2);
    fvu_tb_pkg::clear_access_log();
    fvu_tb_pkg::log_accesses = check_order;
    axi_write(ADDR_BIST_CONTROL, 1, 4'hF, OKAY, r);
    start = r.performed;
    readies_low_expected = 0;
    fork
      begin
        wait_until(start + 6);
        readies_low_expected = 1;
      end
    join_none
    expect_reg(ADDR_STATUS, 32'h4, 32'h1F, {what, " status while running"});
    while (irq !== 1'b1 && cycle < start + 6000) @(stepped);
    done_at = irq_rise;
    check_bist_readies(done_at, what);
    cycles_taken = done_at - start;
    fvu_tb_pkg::log_accesses = 0;
    if (check_order) check_march_order(what);
    if (irq !== 1'b1) fail($sformatf("%s: no bist_end interrupt", what));
    bist_running = 0;
    bist_done_expected = 1;
    bist_done_known = 1;
    expect_reg(ADDR_STATUS, 32'h8, 32'h1F, {what, " status after the run"});
    expect_reg(ADDR_BIST_RESULT, 32'(expected_result), 32'hFFFF_FFFF, what);
    expect_reg(ADDR_EVENTS, 32'h2, 32'h2, {what, " bist_end event"});
    write_reg(ADDR_EVENTS, 32'h2);
    wait_cycles(8);
    if (irq !== 1'b0) fail($sformatf("%s: irq still high after bist_end was cleared", what));
    expect_reg(ADDR_EVENTS, 32'h0, 32'h2, {what, " bist_end cleared"});
    if (cycles_taken > 2700 + 12) fail($sformatf("%s: BIST took %0d cycles", what, cycles_taken));
    $display("%s: BIST done after %0d cycles, result %h", what, cycles_taken, expected_result);
  endtask

  task automatic test_bist();
    longint cycles_taken;
    longint first_cycles;
    axi_request r;
    registers_t regs = cheap_registers(2, 12);
    radial_table t = table_curve(4096, 3900, 16384, 16200);
    frame_plan p;
    longint done_seen;
    int base;
    initial_reset(20);
    check_reset_values("after power-up reset");

    run_bist(0, "BIST with good macros", first_cycles);
    $display("FIGURE bist_cycles %0d", first_cycles);

    fvu_tb_pkg::corrupt_macro("half_line[5]", 77, 1'b1);
    run_bist(19'h1 << 13, "BIST with half_line[5] stuck at 1", cycles_taken);
    fvu_tb_pkg::corrupt_macro("quarter_line[2]", 3, 1'b0);
    run_bist(19'h1 << 2, "BIST with quarter_line[2] stuck at 0", cycles_taken);
    fvu_tb_pkg::corrupt_macro("inset_line[1]", 127, 1'b1);
    run_bist(19'h1 << 17, "BIST with inset_line[1] stuck at 1", cycles_taken);
    fvu_tb_pkg::corrupt_macro("radial_table", 31, 1'b0);
    run_bist(19'h1 << 18, "BIST with radial_table stuck at 0", cycles_taken);

    // one stuck bit in every macro, moved through each 16-bit group of the word, at 1 and at 0
    for (int level = 1; level >= 0; level--)
      for (int group = 0; group < 16; group++) begin
        int bit_index = 16 * group + 5 * (group + level) % 16;
        fvu_tb_pkg::corrupt_all(bit_index, level[0]);
        run_bist('1, $sformatf("BIST with bit %0d of every macro stuck at %0d", bit_index, level), cycles_taken, 0);
      end
    fvu_tb_pkg::corrupt_none();

    // requests during a run, and a display enable that waits for its end
    program_registers(regs);
    send_gaze(200, 720);
    p = queue_frame(regs, 200, 720, t);
    write_reg(ADDR_IRQ_ENABLE, 2);
    axi_write(ADDR_BIST_CONTROL, 1, 4'hF, OKAY, r);
    wait_cycles(20);
    readies_low_expected = 1;
    axi_write(ADDR_TABLE + 4 * 7, 32'h1234_5678, 4'hF, SLVERR, r);
    axi_write(ADDR_BIST_CONTROL, 1, 4'hF, SLVERR, r);
    write_reg(ADDR_CONTROL, 1);
    expect_reg(ADDR_STATUS, 32'h4, 32'h1F, "status with display_enable set during BIST");
    axi_write(ADDR_TABLE + 4 * 9, 32'h1234_5678, 4'hF, SLVERR, r);
    while (irq !== 1'b1) @(stepped);
    done_seen = irq_rise;
    check_bist_readies(done_seen, "BIST with requests during the run");
    bist_running = 0;
    bist_done_expected = 1;
    // the table is gone after the run: write it again inside the first frame's window
    begin
      logic [31:0] status = 0;
      while (status[1] !== 1'b1) read_reg(ADDR_STATUS, status);
    end
    for (int i = 0; i < 256; i++) begin
      axi_write(ADDR_TABLE + 4 * i, t.entry[i], 4'hF, OKAY, r);
    end
    write_reg(ADDR_EVENTS, 32'h2);
    while (raster_mode == SEARCH && cycle < done_seen + 40000) @(stepped);
    stop_display();
    if (frames_started == 0) fail("no frame after the BIST run with display_enable set");
    else if (previous_frame != null) begin
      if (previous_frame.start < done_seen - 40 || previous_frame.start > done_seen + 8)
        fail($sformatf("frame after BIST starts at %0d, BIST end seen at %0d", previous_frame.start, done_seen));
    end

    // BIST start refused while the display runs; the video goes on
    p = queue_frame(regs, 200, 720, t);
    p = queue_frame(regs, 200, 720, t);
    send_gaze(200, 720);
    base = frames_started;
    enable_display();
    wait_frame_start(base + 1);
    wait_cycles(300);
    axi_write(ADDR_BIST_CONTROL, 1, 4'hF, SLVERR, r);
    wait_frame_start(base + 2);
    wait_cycles(100);
    axi_write(ADDR_BIST_CONTROL, 1, 4'hF, SLVERR, r);
    write_reg(ADDR_CONTROL, 0);
    while (raster_mode != IDLE) @(stepped);
    begin
      logic [31:0] status = 1;
      while (status[0] !== 1'b0) read_reg(ADDR_STATUS, status);
    end
    wait_cycles(40);
    run_bist(0, "BIST after the display stopped", cycles_taken);
    check_clean_events("bist");
  endtask

  // LIMIT SEARCH
  function automatic fvu_frame limit_model(registers_t r, int gx, int gy, radial_table t);
    settings_t s = registers_settings(r);
    int x = gx > 2879 ? 2879 : gx;
    int y = gy > 2879 ? 2879 : gy;
    fvu_frame f = new(s, x, y, DIRECTIONS);
    for (int i = 0; i < 256; i++) f.entries[i] = t.entry[i];
    f.prepare();
    return f;
  endfunction

  // Smallest shift from start up that keeps the frame within the table limit
  function automatic registers_t legal_shift(registers_t r, int gx, int gy, radial_table t, int start = 16);
    for (int shift = start; shift < 32; shift++) begin
      fvu_frame f;
      r.warp = shift;
      f = limit_model(r, gx, gy, t);
      if (f.limit_violations(QUARTER) == 0 && f.limit_violations(HALF) == 0) return r;
    end
    fail($sformatf("bench: no shift keeps gaze (%0d, %0d) within the table limit", gx, gy));
    return r;
  endfunction

  // AXI RULES
  task automatic write_and_read(int write_addr, logic [31:0] data, logic [3:0] strb, int read_addr,
                                output axi_request w, output axi_request r);
    w = new(1, write_addr, data, strb);
    r = new(0, read_addr, 0, 0);
    write_queue.push_back(w);
    read_queue.push_back(r);
    axi_wait(w);
    axi_wait(r);
    if (w.performed != r.performed)
      fail($sformatf("read and write offered together were performed at edges %0d and %0d", r.performed, w.performed));
  endtask

  task automatic test_axi();
    int unmapped[8] = '{'h03C, 'h048, 'h07C, 'h100, 'h3FC, 'h800, 'hABC, 'hFFC};
    int settings_regs[10] = '{ADDR_IRQ_ENABLE, ADDR_H_ACTIVE, ADDR_V_ACTIVE, ADDR_H_BLANK, ADDR_V_BLANK,
                              ADDR_TABLE_WINDOW, ADDR_WARP, ADDR_EDGE_THRESHOLD, ADDR_FEATHER_INSET, ADDR_FEATHER_HALF};
    int read_only[4] = '{ADDR_ID, ADDR_STATUS, ADDR_GAZE, ADDR_BIST_RESULT};
    logic [3:0] partial[5] = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
    axi_request w;
    axi_request r;
    logic [31:0] old;
    registers_t regs = cheap_registers(1, 2);
    radial_table t = cheap_table();
    int base;
    longint start;
    initial_reset(16);
    check_reset_values("after a 16-cycle power-up reset");

    // unmapped addresses and table reads
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], r);
      axi_write(unmapped[i], random32(), 4'hF, AUTO, w);
    end
    axi_read(ADDR_TABLE, r);
    axi_read(ADDR_TABLE + 4 * 255, r);
    axi_read(ADDR_TABLE + 4 * 77 + 2, r);

    // read-write registers, whole and by byte, and address bits [1:0]
    for (int pass = 0; pass < 4; pass++)
      foreach (settings_regs[i]) begin
        logic [3:0] strb = pass == 0 ? 4'hF : 4'(random32());
        write_reg(settings_regs[i] + (pass == 3 ? random_range(1, 3) : 0), random32(), strb);
        expect_reg(settings_regs[i] + random_range(0, 3), shadow[settings_regs[i]]);
      end
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CONTROL, 0);
    write_reg(ADDR_IRQ_ENABLE, 0);

    // read-only and write-only fields
    foreach (read_only[i]) begin
      axi_read(read_only[i], r);
      old = r.rdata;
      write_reg(read_only[i], ~old);
      expect_reg(read_only[i], old, 32'hFFFF_FFFF, "read-only");
    end
    write_reg(ADDR_BIST_CONTROL, 0);
    expect_reg(ADDR_BIST_CONTROL, 0);

    // table writes need all four strobes
    foreach (partial[i]) axi_write(ADDR_TABLE + 4 * (10 + i), random32(), partial[i], SLVERR, w);
    axi_write(ADDR_TABLE + 4 * 10, 32'h1000_0400, 4'hF, OKAY, w);

    // address and data beats in either order, with response delays and reads in between
    for (int i = 0; i < 40; i++) begin
      w = new(1, settings_regs[random_range(1, 9)], random32(), 4'(random32() | 1));
      w.addr_delay = random_range(0, 4);
      w.data_delay = random_range(0, 4);
      w.response_delay = random_range(0, 3);
      write_queue.push_back(w);
      if (i % 2 == 0) begin
        r = new(0, settings_regs[random_range(0, 9)], 0, 0);
        r.addr_delay = random_range(0, 5);
        r.response_delay = random_range(0, 3);
        read_queue.push_back(r);
        axi_wait(r);
      end
      axi_wait(w);
    end

    // a read and a write at the same edge: the read returns the old value
    for (int i = 0; i < 4; i++) begin
      int addr = settings_regs[random_range(1, 9)];
      old = shadow[addr];
      write_and_read(addr, ~old, 4'hF, addr, w, r);
      if (r.rdata !== old) fail($sformatf("same-edge read of %h returned %h, expected the old value %h", addr, r.rdata, old));
      expect_reg(addr, shadow[addr]);
    end

    // window_start raises irq; W1C with strobes; irq masked by IRQ_ENABLE
    program_registers(regs);
    load_table(t);
    send_gaze(200, 720);
    write_reg(ADDR_IRQ_ENABLE, 1);
    void'(queue_frame(regs, 200, 720, t));
    void'(queue_frame(regs, 200, 720, t));
    base = frames_started;
    enable_display();
    start = current_frame.start;
    wait_cycles(24);
    if (irq !== 1'b1 || irq_rise < start || irq_rise > start + 16)
      fail($sformatf("irq after window_start: irq %b, rose at %0d, frame start %0d", irq, irq_rise, start));
    write_reg(ADDR_EVENTS, 32'hFFFF_FFFF, 4'hE);
    check_events(32'h1, 32'h1, "window_start after a W1C without byte 0");
    if (irq !== 1'b1) fail("irq fell after a W1C without byte 0");
    write_reg(ADDR_EVENTS, 32'h1, 4'h1);
    wait_cycles(6);
    if (irq !== 1'b0) fail("irq still high after window_start was cleared");
    check_events(32'h0, 32'h1, "window_start cleared");
    write_reg(ADDR_IRQ_ENABLE, 0);
    wait_frame_start(base + 2);
    wait_cycles(24);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    check_events(32'h1, 32'h1, "window_start of the second frame");
    write_reg(ADDR_CONTROL, 0);
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
    write_reg(ADDR_EVENTS, 32'h1);
    check_clean_events("axi");
  endtask

  // GAZE SAMPLING, W1C AGAINST AN EVENT
  task automatic test_gaze();
    registers_t regs = make_registers(400, 1, 16, 8, 2, 18, 'h40, 32'h0400_0040, 32'h0100_0100);
    radial_table t = cheap_table();
    int gazes_x[5] = '{200, 150, 260, 4095, 180};
    int gazes_y[5] = '{720, 722, 740, 3000, 730};
    int offsets[10] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6};
    bit saw_before = 0;
    bit saw_after = 0;
    axi_request w;
    axi_request r;
    axi_request later;
    longint next;
    int base;
    initial_reset(20);
    program_registers(regs);
    load_table(t);

    // frame k+1 takes the sample of the edge before its start; the sample at its start edge is
    // frame k+2's
    for (int k = 0; k < 4; k++) void'(queue_frame(regs, gazes_x[k], gazes_y[k], t));
    send_gaze(gazes_x[0], gazes_y[0]);
    base = frames_started;
    enable_display();
    for (int k = 0; k < 4; k++) begin
      wait_frame_start(base + k + 1);
      wait_cycles(40);
      expect_reg(ADDR_GAZE, {4'd0, 12'(gazes_y[k] > 2879 ? 2879 : gazes_y[k]), 4'd0,
                             12'(gazes_x[k] > 2879 ? 2879 : gazes_x[k])}, 32'hFFFF_FFFF, "GAZE");
      if (k == 0) begin
        next = next_start;
        gaze_plan.push_back('{at: next - 1, x: gazes_x[1], y: gazes_y[1]});
        gaze_plan.push_back('{at: next, x: gazes_x[2], y: gazes_y[2]});
      end else if (k == 1) begin
        next = next_start;
        gaze_plan.push_back('{at: next, x: gazes_x[3], y: gazes_y[3]});
      end else if (k == 3) begin
        write_reg(ADDR_CONTROL, 0);
      end
    end
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
    write_reg(ADDR_EVENTS, 32'h1);

    // W1C of window_start at AXI edges around the event, with a read at the same edge
    send_gaze(gazes_x[4], gazes_y[4]);
    for (int k = 0; k < 11; k++) void'(queue_frame(regs, gazes_x[4], gazes_y[4], t));
    base = frames_started;
    enable_display();
    for (int k = 0; k < 10; k++) begin
      longint target;
      wait_frame_start(base + k + 1);
      wait_cycles(200);
      write_reg(ADDR_EVENTS, 32'h1);
      target = next_axi_edge(next_start + 2 * offsets[k]);
      wait_until(target - 2);
      w = new(1, ADDR_EVENTS, 32'h1, 4'hF);
      r = new(0, ADDR_EVENTS, 0, 0);
      r.check = 0;
      write_queue.push_back(w);
      read_queue.push_back(r);
      axi_wait(w);
      axi_wait(r);
      if (w.performed != target || r.performed != target) begin
        fail($sformatf("bench: W1C and read meant for edge %0d were performed at %0d and %0d", target, w.performed,
                       r.performed));
        continue;
      end
      wait_cycles(30);
      axi_read(ADDR_EVENTS, later);
      if (r.rdata[0] === 1'b0 && later.rdata[0] !== 1'b1)
        fail($sformatf("window_start lost against a W1C at edge %0d (frame start %0d)", target, next_start));
      if (r.rdata[0] === 1'b1 && later.rdata[0] !== 1'b0)
        fail($sformatf("window_start not cleared by a W1C at edge %0d", target));
      if (r.rdata[0] === 1'b0) saw_before = 1;
      if (r.rdata[0] === 1'b1) saw_after = 1;
      if (k == 9) write_reg(ADDR_CONTROL, 0);
    end
    if (!saw_before || !saw_after) fail("bench: the W1C sweep did not cross window_start");
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
    write_reg(ADDR_EVENTS, 32'h1);
    check_clean_events("gaze");
  endtask

  // TABLE WINDOW
  task automatic test_table();
    registers_t regs = make_registers(400, 2, 16, 16, 8, 12, 0, 32'h0400_0040, 32'h0100_0100);
    radial_table a = table_curve(4096, 3940, 16384, 16250);
    radial_table b = table_curve(4096, 4030, 16384, 16320);
    radial_table mixed = new;
    radial_table back = new;
    radial_table step = new;
    registers_t step_regs;
    axi_request w;
    int base;
    int h_total = 416;
    initial_reset(20);
    for (int i = 0; i < 256; i++) begin
      mixed.entry[i] = (i >= 124 && i <= 140) ? b.entry[i] : a.entry[i];
      back.entry[i] = (i >= 130 && i <= 134) ? a.entry[i] : mixed.entry[i];
    end
    void'(queue_frame(regs, 200, 720, a));
    void'(queue_frame(regs, 200, 720, mixed));
    void'(queue_frame(regs, 200, 720, back));
    program_registers(regs);
    load_table(a);
    send_gaze(200, 720);
    base = frames_started;
    enable_display();

    // outside the window: refused and not applied
    wait_until(current_frame.start + 8 * h_total + 30);
    for (int i = 124; i < 128; i++) axi_write(ADDR_TABLE + 4 * i, b.entry[i] ^ 32'h0005_0005, 4'hF, SLVERR, w);
    wait_until(current_frame.start + 16 * h_total + 60);
    for (int i = 128; i < 132; i++) axi_write(ADDR_TABLE + 4 * i, b.entry[i] ^ 32'h0007_0003, 4'hF, SLVERR, w);

    // inside the next window: accepted, then writes across the window's end to unused entries
    wait_frame_start(base + 2);
    load_table(mixed, 0);
    wait_until(current_frame.start + 8 * h_total - 8 - 40);
    for (int i = 0; i < 16; i++) axi_write(ADDR_TABLE + 4 * (240 + i), random32(), 4'hF, AUTO, w);
    wait_frame_start(base + 3);
    load_table(back, 0);
    wait_cycles(40);
    write_reg(ADDR_CONTROL, 0);
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
    check_clean_events("table window");

    // a legal table that moves the quarter window back by up to two columns
    for (int i = 0; i < 256; i++) step.entry[i] = {16'd16384, i < 120 ? 16'd4096 : 16'd4075};
    step_regs = make_registers(2880, 2, 16, 3, 1, 14, 'hFFFF, 32'h0800_0020, 32'h0800_0020);
    begin
      fvu_frame f = limit_model(step_regs, 1440, 720, step);
      int backward = 0;
      for (int y = 0; y < 2; y++)
        for (int x = 1; x < 2880; x++)
          if (f.source_col(QUARTER, x, y) < f.source_col(QUARTER, x - 1, y)) backward++;
      $display("stepped table: the quarter column goes back at %0d pixels", backward);
      if (backward == 0) fail("bench: the stepped table does not move the window back");
    end
    begin
      registers_t regs_list[$] = '{step_regs};
      int gx_list[$] = '{1440};
      int gy_list[$] = '{720};
      radial_table tables[$] = '{step};
      run_frames(regs_list, gx_list, gy_list, tables);
    end
    check_clean_events("stepped table");
  endtask

  // GAZE AT THE CENTRE, CORNERS AND EDGES
  task automatic test_geometry();
    int gx[$] = '{1440, 0, 2879, 0, 2879, 1440, 0, 2879, 1000, 2879};
    int gy[$] = '{1440, 2879, 2879, 1440, 1440, 2879, 720, 720, 720, 386};
    registers_t regs[$];
    radial_table tables[$];
    radial_table near_one = table_curve(4096, 3800, 16384, 16000);
    radial_table near_half = table_curve(4096, 3800, 8192, 7900);
    radial_table uniform = table_uniform(4096, 16384);
    radial_table wide_quarter = table_curve(4600, 4560, 16384, 16000);
    initial_reset(20);
    for (int k = 0; k < gx.size(); k++) begin
      // gaze on a side edge: the quarter columns run past the far edge of the layer and are clamped
      radial_table t = k == 8 ? uniform : (k == 6 || k == 7) ? wide_quarter : gy[k] <= 720 ? near_one : near_half;
      registers_t r = make_registers(2880, 2, 16, gy[k] < 720 ? 60 : 3, 1, 16, 'h40 + 16 * k,
                                     {16'h0300 + 16'(k) * 16'h40, 16'd40 + 16'(k) * 16'd20},
                                     {16'h0100 + 16'(k) * 16'h10, 16'd200});
      regs.push_back(legal_shift(r, gx[k], gy[k], t, 16));
      tables.push_back(t);
    end
    begin
      fvu_frame f = limit_model(regs[6], gx[6], gy[6], wide_quarter);
      if (f.source_col(QUARTER, 2879, 0) <= 719) fail("bench: the quarter columns stay inside the layer");
    end
    run_frames(regs, gx, gy, tables, 10);
    check_clean_events("geometry");
  endtask

  // TABLE LIMIT: AT THE LIMIT, BEYOND IT, AND BEYOND IT ONLY WHERE THE WEIGHT HIDES IT
  // Quarter scale falls with the square of the index; half scale falls linearly up to the knee and
  // stays flat beyond it, so the half rows spread only inside the half region.
  function automatic radial_table table_knee(int quarter0, int quarter_drop, int half0, int half_drop, int knee);
    radial_table t = new;
    for (int i = 0; i < 256; i++) begin
      int q = quarter0 - (quarter_drop * i * i) / 65025;
      int h = half0 - (half_drop * (i < knee ? i : knee)) / knee;
      t.entry[i] = {16'(h), 16'(q)};
    end
    return t;
  endfunction

  function automatic radial_table knee_at_spread(registers_t r, int gx, int gy, int half0, int knee, int quarter_spread,
                                                 int half_spread);
    int kq = 0;
    int kh = 0;
    bit quarter_open = quarter_spread >= 0;
    bit half_open = half_spread >= 0;
    for (int k = 8; k < 16000 && (quarter_open || half_open); k += 8) begin
      fvu_frame f = limit_model(r, gx, gy, table_knee(4096, quarter_open ? k : kq, half0, half_open ? k : kh, knee));
      if (quarter_open) begin
        if (f.row_spread(QUARTER) <= quarter_spread) kq = k;
        else quarter_open = 0;
      end
      if (half_open) begin
        if (f.row_spread(HALF) <= half_spread) kh = k;
        else half_open = 0;
      end
    end
    return table_knee(4096, kq, half0, kh, knee);
  endfunction

  task automatic run_one(registers_t r, int gx, int gy, radial_table t, bit limits);
    registers_t regs_list[$] = '{r};
    int gx_list[$] = '{gx};
    int gy_list[$] = '{gy};
    radial_table tables[$] = '{t};
    run_frames(regs_list, gx_list, gy_list, tables, 0, limits);
  endtask

  task automatic report_limit(string what, registers_t r, int gx, int gy, radial_table t);
    fvu_frame f = limit_model(r, gx, gy, t);
    $display("%s: row spreads %0d %0d, limit violations %0d %0d", what, f.row_spread(QUARTER), f.row_spread(HALF),
             f.limit_violations(QUARTER), f.limit_violations(HALF));
  endtask

  // R0 macros of the half lines with a pixel whose window column 2 takes the last pixel of the
  // word before the window's word, after the window came back into its word from the next one,
  // and whose window rows all lie below R0. The capture register then holds the word before, and
  // R0's macro reads it while its ring neighbour is unreadable.
  function automatic logic [7:0] half_back_macros(fvu_frame f);
    logic [7:0] macros = '0;
    for (int y = 0; y < f.cfg.v_active; y++) begin
      int r0 = f.first_row(HALF, y);
      int word = clamp(f.source_col(HALF, 0, y), 0, 1439) >> 3;
      bit came_back = 0;
      for (int x = 1; x < f.cfg.h_active; x++) begin
        int col = f.source_col(HALF, x, y);
        int next_word = clamp(col, 0, 1439) >> 3;
        if (came_back && clamp(col + 1, 0, 1439) == 8 * word - 1 && f.source_row(HALF, x, y) + 2 < r0 &&
            f.half_weight(x, y) != 0 && f.inset_weight(x, y) != 32'hFFFF)
          macros[r0 % 8] = 1'b1;
        if (next_word != word) came_back = next_word < word;
        word = next_word;
      end
    end
    return macros;
  endfunction

  task automatic test_warp_limit();
    registers_t wide = make_registers(2880, 2, 16, 3, 1, 16, 'h40, 32'h0800_0020, 32'h0400_0040);
    registers_t covered = make_registers(1439, 2, 16, 4, 1, 12, 'h40, 32'h0800_0020, 32'hFFFF_0001);
    registers_t bump = make_registers(1440, 12, 16, 8, 1, 12, 'h40, 32'h0800_0020, 32'h0400_0040);
    registers_t back = make_registers(1440, 16, 16, 90, 1, 11, 'h40, 32'h0800_0020, 32'h2000_0008);
    radial_table t;
    fvu_frame f;
    initial_reset(20);

    t = knee_at_spread(wide, 1440, 720, 16384, 16, 2, 2);
    f = limit_model(wide, 1440, 720, t);
    report_limit("table at the limit", wide, 1440, 720, t);
    if (f.row_spread(QUARTER) != 2 || f.row_spread(HALF) != 2) fail("bench: table not at the two-row limit");
    run_one(wide, 1440, 720, t, 1);
    check_range_events("at the two-row limit");

    t = knee_at_spread(wide, 1440, 720, 16384, 16, 5, 5);
    report_limit("table beyond the limit", wide, 1440, 720, t);
    run_one(wide, 1440, 720, t, 0);
    if (!predicted_range[0] || !predicted_range[1]) fail("bench: the frame beyond the limit replaces no row");
    check_range_events("beyond the two-row limit");

    t = knee_at_spread(covered, 720, 720, 16384, 16, 5, -1);
    report_limit("quarter beyond the limit under a full half weight", covered, 720, 720, t);
    run_one(covered, 720, 720, t, 0);
    check_range_events("quarter beyond the limit where the half weight is 0xFFFF");

    t = new;
    for (int i = 0; i < 256; i++) t.entry[i] = {16'(i <= 16 ? 16384 : 16384 - 9 * (i - 16)), 16'(4096 - i / 8)};
    report_limit("half beyond the limit outside its region", wide, 1440, 720, t);
    run_one(wide, 1440, 720, t, 0);
    check_range_events("half beyond the limit where its weight is 0");

    // A half-scale bump between the probes puts rows below R0 on every line, so R0 also fills
    // window rows 1 and 2. Twelve lines take R0 through every macro of the ring.
    t = new;
    for (int i = 0; i < 256; i++) t.entry[i] = {16'(16300 + (i < 160 || i > 220 ? 0 : 84 - 84 * abs1(i - 190) / 30)), 16'd4096};
    report_limit("half rows below the probes on twelve lines", bump, 720, 712, t);
    begin
      int residues = 0;
      f = limit_model(bump, 720, 712, t);
      if ((f.limit_violations(HALF) & 2) != 0) fail("bench: the half bump steps columns beyond the limit");
      for (int y = 0; y < 12; y++) residues |= 1 << (f.first_row(HALF, y) % 8);
      if (residues != 8'hFF) fail($sformatf("bench: half R0 of the bump frame covers macros %b only", residues[7:0]));
    end
    run_one(bump, 720, 712, t, 0);
    if (!predicted_range[1]) fail("bench: the bump frame replaces no half row");
    check_range_events("half rows below the probes");

    // A half scale that falls by 76 an index past index 225 takes the half column back over whole
    // words on both sides of the gaze, with the window rows below R0, and sixteen lines take R0
    // through every macro of the ring. Shift 11 keeps some indices there one pixel wide, without
    // which the column cannot step back by two from a word's first pixel. R0 near 345 costs about
    // 125,000 cycles of dropped half lines in the blank.
    t = new;
    for (int i = 0; i < 256; i++)
      t.entry[i] = {16'(i < 125 ? 14000 : i < 225 ? 14000 + 2384 * (i - 125) / 100 : 16384 - 76 * (i - 225)), 16'd4096};
    report_limit("half column back over whole words", back, 720, 440, t);
    begin
      logic [7:0] macros = half_back_macros(limit_model(back, 720, 440, t));
      if (macros != 8'hFF) fail($sformatf("bench: the half column comes back into a word at R0 macros %b only", macros));
    end
    run_one(back, 720, 440, t, 0);
    if (!predicted_range[1]) fail("bench: the frame with the half column going back replaces no half row");
    check_range_events("half column back over whole words");
  endtask

  // GAZE ON THE TOP EDGE: 719 HALF LINES DROPPED BEFORE LINE 0
  // The frame also has the narrowest line and the longest blank, 4,097 lines of 80 cycles. The
  // line-0 probe at line 200 leaves 311,600 cycles for the drop, and the inset drops 384 lines.
  // Shift 2 saturates the table index over most of the frame.
  task automatic test_top_gaze();
    radial_table t = new;
    registers_t r = make_registers(64, 2, 16, 4095, 200, 2, 'h30, 32'h0140_00C8, 32'h00F0_0100);
    fvu_frame f;
    for (int i = 0; i < 256; i++) t.entry[i] = {16'(16384 - 4 * i), 16'(4096 - 8 * i)};
    r = legal_shift(r, 0, 0, t, 2);
    f = limit_model(r, 0, 0, t);
    if (f.first_row(HALF, 0) != 719) fail("bench: the top-edge frame does not start at half row 719");
    if ((63 * 63 + 1) >> r.warp[4:0] <= 255) fail("bench: the table index does not saturate");
    initial_reset(20);
    run_one(r, 0, 0, t, 1);
    check_clean_events("top gaze");
  endtask

  // UNDERRUN
  task automatic test_underrun();
    registers_t regs = make_registers(400, 4, 16, 14, 4, 18, 'h40, 32'h0400_0040, 32'h0100_0100);
    radial_table t = cheap_table();
    int gaze_y[5] = '{720, 720, 386, 720, 720};
    // the slow frame leaves the quarter layer open: whether its first lines make it depends on how
    // many rows the block waits for
    logic [2:0] expected[5] = '{3'b001, 3'b010, 3'b110, 3'b010, 3'b000};
    logic [2:0] care[5] = '{3'b111, 3'b111, 3'b111, 3'b110, 3'b111};
    frame_plan p;
    logic [31:0] got;
    int base;
    initial_reset(20);
    allow_short = 1;
    p = queue_frame(regs, 200, 720, t, 0, 1, 2, -1, -1);
    p = queue_frame(regs, 200, 720, t, 0, 1, -1, 2, -1);
    p = queue_frame(regs, 200, 386, t, 0, 1, -1, 3, 1);
    p = queue_frame(regs, 200, 720, t, 300, 1, -1, 4, -1, 1);
    p = queue_frame(regs, 200, 720, t);
    program_registers(regs);
    load_table(t);
    send_gaze(200, 720);
    base = frames_started;
    enable_display();
    for (int k = 0; k < 5; k++) begin
      wait_frame_start(base + k + 1);
      if (k > 0) begin
        wait_cycles(60);
        read_reg(ADDR_EVENTS, got);
        if ((got[10:8] & care[k - 1]) !== expected[k - 1])
          fail($sformatf("underrun bits %b after frame %0d, expected %b", got[10:8], k - 1, expected[k - 1]));
        write_reg(ADDR_EVENTS, 32'h700);
      end
      wait_cycles(100);
      if (k < 4) send_gaze(200, gaze_y[k + 1]);
      else write_reg(ADDR_CONTROL, 0);
    end
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
    read_reg(ADDR_EVENTS, got);
    if (got[10:8] !== expected[4]) fail($sformatf("underrun bits %b after the last frame", got[10:8]));
    if (short_pixels == 0) fail("bench: no pixel was left unchecked by the truncated frames");
    test_stale_line();
    test_row_return();
  endtask

  task automatic expect_underrun(logic [2:0] bits, string what);
    logic [31:0] got;
    read_reg(ADDR_EVENTS, got);
    if (got[10:8] !== bits) fail($sformatf("%s: underrun bits %b, expected %b", what, got[10:8], bits));
    if (got[EVENT_RANGE_QUARTER] !== predicted_range[0] || got[EVENT_RANGE_HALF] !== predicted_range[1])
      fail($sformatf("%s: warp_range quarter %b half %b, model predicts %b %b", what, got[EVENT_RANGE_QUARTER],
                     got[EVENT_RANGE_HALF], predicted_range[0], predicted_range[1]));
    write_reg(ADDR_EVENTS, 32'h730);
    predicted_range = '{0, 0};
  endtask

  // Frame A sends quarter rows 0 to 13 but needs only 0 to 5, so rows 6 to 13 must be dropped,
  // and row 13 is held until frame B's line-0 probe, where it becomes stale. Frame B never sends
  // row 5, which shares its macro with row 13, so a buffer that takes the stale beats misses
  // the underrun.
  task automatic test_stale_line();
    registers_t regs = cheap_registers(1, 4);
    radial_table t = cheap_table();
    frame_plan first;
    frame_plan second;
    int base;
    write_reg(ADDR_EVENTS, 32'h730);
    predicted_range = '{0, 0};
    first = queue_frame(regs, 200, 720, t, 0, 1, 14, -1, -1);
    second = queue_frame(regs, 200, 720, t, 0, 1, 5, -1, -1);
    if (first.model.lines_needed(QUARTER) != 6 || second.model.first_row(QUARTER, 0) != 0)
      fail("bench: the stale-line frames do not need quarter rows 0 to 5");
    first.job[QUARTER].hold_line = 13;
    program_registers(regs);
    load_table(t, 0);
    send_gaze(200, 720);
    base = frames_started;
    enable_display();
    wait_frame_start(base + 2);
    first.job[QUARTER].hold_release = current_frame.probe + 40;
    wait_cycles(16);
    write_reg(ADDR_CONTROL, 0);
    wait_until(current_frame.probe);
    if (job_now[QUARTER] != first.job[QUARTER] || job_line[QUARTER] != 13 || job_beat[QUARTER] != 1)
      fail("bench: quarter row 13 is not held at the second frame's line-0 probe");
    wait_until(current_frame.start + longint'(current_frame.cfg.v_blank) * current_frame.h_total - 8);
    expect_underrun(3'b000, "stale line, before the second frame is shown");
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
    expect_underrun(3'b001, "stale line");
  endtask

  // Beyond the table limit the quarter R0 goes 89, 90, 89. Row 97 takes row 89's buffer line
  // after the probe of line 1 and is held after its first beat, so line 2 finds row 89 neither
  // resident nor complete.
  task automatic test_row_return();
    registers_t regs = make_registers(400, 3, 16, 60, 4, 12, 'h40, 32'h0400_0040, 32'h0100_0100);
    radial_table t = new;
    frame_plan p;
    int base;
    for (int i = 0; i < 256; i++) t.entry[i] = {16'd16384, i <= 125 ? 16'd2048 : 16'd2026};
    p = queue_frame(regs, 200, 720, t, 0, 0, 98, -1, -1);
    if (p.model.first_row(QUARTER, 0) != 89 || p.model.first_row(QUARTER, 1) != 90 || p.model.first_row(QUARTER, 2) != 89)
      fail($sformatf("bench: quarter R0 of the returning frame is %0d %0d %0d, meant 89 90 89", p.model.first_row(QUARTER, 0),
                     p.model.first_row(QUARTER, 1), p.model.first_row(QUARTER, 2)));
    p.job[QUARTER].hold_line = 97;
    p.unchecked_line[2] = 1;
    program_registers(regs);
    load_table(t, 0);
    send_gaze(200, 720);
    base = frames_started;
    enable_display();
    wait_frame_start(base + 1);
    p.job[QUARTER].hold_release = current_frame.start + longint'(current_frame.cfg.v_blank + 2) * current_frame.h_total + 8;
    wait_cycles(16);
    write_reg(ADDR_CONTROL, 0);
    wait_until(p.job[QUARTER].hold_release - 2);
    if (job_now[QUARTER] != p.job[QUARTER] || job_line[QUARTER] != 97 || job_beat[QUARTER] != 1)
      fail("bench: quarter row 97 is not held through the setup of line 2");
    while (raster_mode != IDLE) @(stepped);
    wait_cycles(40);
    expect_underrun(3'b001, "quarter row taken back after its buffer line was reused");
  endtask

  // RESETS
  task automatic bring_up(registers_t regs, radial_table t, int frames);
    program_registers(regs);
    for (int i = 0; i < 8; i++) write_reg(ADDR_TABLE + 4 * i, t.entry[i]);
    send_gaze(200, 720);
    for (int k = 0; k < frames; k++) void'(queue_frame(regs, 200, 720, t));
    planned.delete();
  endtask

  task automatic test_reset();
    registers_t regs = make_registers(400, 2, 16, 14, 4, 18, 'h40, 32'h0400_0040, 32'h0100_0100);
    radial_table t = cheap_table();
    axi_request w;
    axi_request r;
    axi_request first_read;
    axi_request first_write;
    int base;
    int stream_resets = 0;
    int axi_resets = 0;
    int iterations = 10;
    void'($value$plusargs("iterations=%d", iterations));
    initial_reset(16 + seed % 5);
    check_reset_values("after power-up reset");
    for (int it = 0; it < iterations; it++) begin
      int kind = (int'(seed) * 3 + it) % 6;
      int length = (it % 3 == 0) ? 16 : random_range(16, 40);
      int resets_before = resets_done;
      longint give_up;
      reset_trigger_t armed;
      bring_up(regs, t, 4);
      enable_display();
      wait_cycles(random_range(200, 3000));
      case (kind)
        0: begin
          // a reset alone: idle block, or a BIST run on odd seeds
          stop_display();
          if (seed % 2 == 1) begin
            axi_write(ADDR_BIST_CONTROL, 1, 4'hF, OKAY, w);
            wait_cycles(random_range(50, 1500));
          end else begin
            dma_flush_request = '{1, 1, 1};
            wait_cycles(4);
          end
          reset_trigger = '{kind: 1, layer: 0, delay: 0, length: length};
        end
        1, 2: begin
          // on a beat of a stream, up to two cycles after it
          reset_trigger = '{kind: 2, layer: stream_resets % 3, delay: (stream_resets / 3 + int'(seed)) % 3,
                            length: length};
          stream_resets++;
        end
        3: begin
          // while the next frame's sof beat is held
          int layer = it % 3;
          give_up = cycle + 40000;
          while (!(stream_valid[layer] === 1'b1 && stream_sof[layer] === 1'b1 && stream_ready[layer] === 1'b0) &&
                 cycle < give_up)
            @(stepped);
          reset_trigger = '{kind: 1, layer: 0, delay: random_range(0, 3), length: length};
        end
        default: begin
          // in each phase of an AXI write or read
          int channel = (axi_resets + 2 * int'(seed)) % 6;
          reset_trigger = '{kind: 3, layer: channel, delay: axi_resets % 3, length: length};
          axi_resets++;
          if (channel == 3 || channel == 4) begin
            r = new(0, ADDR_ID, 0, 0);
            r.addr_delay = random_range(0, 2);
            r.response_delay = random_range(0, 3);
            read_queue.push_back(r);
          end else begin
            w = new(1, ADDR_IRQ_ENABLE, 0, 4'hF);
            w.addr_delay = random_range(0, 3);
            w.data_delay = random_range(0, 3);
            w.response_delay = random_range(0, 3);
            write_queue.push_back(w);
          end
        end
      endcase
      armed = reset_trigger;
      give_up = cycle + 20000;
      while (resets_done == resets_before && cycle < give_up) @(stepped);
      if (resets_done == resets_before) begin
        fail($sformatf("bench: reset trigger %0d/%0d never fired", reset_trigger.kind, reset_trigger.layer));
        reset_trigger.kind = 1;
        while (resets_done == resets_before) @(stepped);
      end
      $display("reset %0d (%s): trigger kind %0d, stream or channel %0d, delay %0d, length %0d", it,
               kind == 0 ? "alone" : kind < 3 ? "stream beat" : kind == 3 ? "sof held" : "AXI transfer", armed.kind,
               armed.layer, armed.delay, armed.length);

      // the first access after reset, offered while the AXI side is in reset
      wait_until(axi_reset_fall + 6);
      first_read = new(0, ADDR_H_ACTIVE, 0, 0);
      first_write = new(1, ADDR_TABLE + 4 * 3, t.entry[3], 4'hF);
      read_queue.push_back(first_read);
      write_queue.push_back(first_write);
      while (!first_read.done || !first_write.done) @(stepped);
      if (first_read.performed > axi_reset_rise + 10 || first_write.performed > axi_reset_rise + 10)
        fail($sformatf("first access after reset performed at %0d and %0d, reset released at %0d",
                       first_read.performed, first_write.performed, reset_rise));
      if (first_write.resp !== 2'(OKAY)) fail("table write in the first cycle after reset refused");
      check_reset_values($sformatf("after reset %0d", it));

      // the block recovers with the frames the streams send next
      bring_up(regs, t, 1);
      base = frames_started;
      enable_display();
      wait_frame_start(base + 1);
      stop_display();
    end
    check_clean_events("reset");
  endtask

  // TEST SELECTION
  function automatic void finish_test();
    if (planned.size() > 0 && errors == 0) fail($sformatf("bench: %0d planned frames were not shown", planned.size()));
    if (short_pixels > 0 && !allow_short) fail($sformatf("%0d pixels depend on lines that were not sent", short_pixels));
    foreach (sof_log[i])
      fail($sformatf("layer %0d sof beat taken at edge %0d with no line-0 probe due", sof_log[i].layer, sof_log[i].at));
    $display("test %s: %0d cycles, %0d frames, %0d pixels compared, %0d with unspecified data, %0d mismatches, %0d resets",
             test_name, cycle, frames_completed, pixels_checked, short_pixels, mismatches, resets_done);
    $display("pixels with inset weight 0 / partial / full: %0d %0d %0d, half weight: %0d %0d %0d",
             weight_count[0][0], weight_count[0][1], weight_count[0][2], weight_count[1][0], weight_count[1][1],
             weight_count[1][2]);
    $display("upscaler windows without a dominant edge / steep / flat: %0d %0d %0d", upscale_paths[0],
             upscale_paths[1], upscale_paths[2]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    for (int layer = 0; layer < 3; layer++) begin
      stream_valid[layer] = 0;
      stream_sof[layer] = 0;
      stream_data[layer] = '0;
      job_now[layer] = null;
      beats_taken[layer] = 0;
      gap_left[layer] = 0;
      dma_flush_request[layer] = 0;
    end
    predicted_range = '{0, 0};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = hash3(seed, 17, 29) | 1;
    axi_parity = seed & 1;
    axi_phase = !axi_edge(1);
    shadow_reset();
    for (int i = 0; i < 256; i++) table_shadow[i] = 32'hDEAD_BEEF;
    for (int d = 4; d <= 12; d++)
      if (direction_row(d) != plan_direction_row(d)) fail($sformatf("model direction constants for D = %0d", d));
    $display("test %s, seed %0d, AXI clock on %s core edges", test_name, seed, axi_parity ? "odd" : "even");
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "axi": test_axi();
      "gaze": test_gaze();
      "table": test_table();
      "geometry": test_geometry();
      "warp_limit": test_warp_limit();
      "top_gaze": test_top_gaze();
      "underrun": test_underrun();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
