// Stream front end and configuration

module stream_front (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         released,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_enable,

  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic         seed_last,
  input  logic [111:0] seed_data,

  input  logic         stub0_valid,
  output logic         stub0_ready,
  input  logic         stub0_last,
  input  logic [47:0]  stub0_data,
  input  logic         stub1_valid,
  output logic         stub1_ready,
  input  logic         stub1_last,
  input  logic [47:0]  stub1_data,
  input  logic         stub2_valid,
  output logic         stub2_ready,
  input  logic         stub2_last,
  input  logic [47:0]  stub2_data,
  input  logic         stub3_valid,
  output logic         stub3_ready,
  input  logic         stub3_last,
  input  logic [47:0]  stub3_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         seed_out_valid,
  input  logic         seed_out_ready,
  output logic         seed_out_delimiter,
  output logic [7:0]   seed_out_event,
  output logic [71:0]  seed_out_state,
  output logic [43:0]  seed_out_path,
  output logic [2:0]   seed_out_candidates,
  output logic         seed_out_slot,

  input  logic         seed_done,
  input  logic         seed_done_slot,
  input  logic [7:0]   layer_pending,

  input  logic         update_read_valid,
  input  logic [1:0]   update_read_layer,
  input  logic [7:0]   update_read_address,
  output logic [47:0]  update_read_data,

  output logic [15:0]  cut_slot0,
  output logic [15:0]  cut_slot1
);

  // fabric reset
  logic fabric_rst;

  reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .released(),
    .rst(fabric_rst)
  );

  // configuration slave and crossing
  logic [151:0] fabric_config;
  logic [16:0]  fabric_applied;
  logic [31:0]  fabric_counts;
  logic         config_valid;
  logic [151:0] core_config;
  logic         applied_valid;
  logic [7:0]   applied_generation;
  logic [7:0]   applied_event;
  logic         mismatch;
  logic [3:0]   stub_drop;
  logic         seed_drop;
  logic [3:0]   window_drop;

  config_regs u_config_regs (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .scan_enable(scan_enable),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .config_word(fabric_config),
    .applied(fabric_applied),
    .counts(fabric_counts)
  );

  config_sync u_config_sync (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .core_clk(core_clk),
    .rst(rst),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_enable(scan_enable),
    .config_in(fabric_config),
    .applied_out(fabric_applied),
    .counts_out(fabric_counts),
    .config_valid(config_valid),
    .config_out(core_config),
    .applied_valid(applied_valid),
    .applied_generation(applied_generation),
    .applied_event(applied_event),
    .mismatch(mismatch),
    .stub_drop(stub_drop),
    .seed_drop(seed_drop),
    .window_drop(window_drop)
  );

  // stub intakes and banks
  logic [3:0]   stub_valid;
  logic [3:0]   stub_ready;
  logic [3:0]   stub_last;
  logic [191:0] stub_data;
  logic [3:0]   update_read;
  logic [3:0]   screen_read;
  logic [31:0]  screen_address;
  logic [191:0] bank_data;
  logic [3:0]   stub_head_valid;
  logic [31:0]  stub_head_event;
  logic [7:0]   stub_head_region;
  logic [31:0]  stub_head_base;
  logic [31:0]  stub_head_count;
  logic [3:0]   stub_head_pop;
  logic [15:0]  stub_release;

  assign stub_valid = {stub3_valid, stub2_valid, stub1_valid, stub0_valid};
  assign stub_last = {stub3_last, stub2_last, stub1_last, stub0_last};
  assign stub_data = {stub3_data, stub2_data, stub1_data, stub0_data};
  assign {stub3_ready, stub2_ready, stub1_ready, stub0_ready} = stub_ready;

  for (genvar l = 0; l < 4; l++) begin : g_layer
    assign update_read[l] = update_read_valid && update_read_layer == l;

    stub_intake u_stub_intake (
      .clk(core_clk),
      .rst(rst),
      .released(released),
      .stub_valid(stub_valid[l]),
      .stub_ready(stub_ready[l]),
      .stub_last(stub_last[l]),
      .stub_data(stub_data[48*l +: 48]),
      .update_read(update_read[l]),
      .update_address(update_read_address),
      .screen_read(screen_read[l]),
      .screen_address(screen_address[8*l +: 8]),
      .read_data(bank_data[48*l +: 48]),
      .head_valid(stub_head_valid[l]),
      .head_event(stub_head_event[8*l +: 8]),
      .head_region(stub_head_region[2*l +: 2]),
      .head_base(stub_head_base[8*l +: 8]),
      .head_count(stub_head_count[8*l +: 8]),
      .head_pop(stub_head_pop[l]),
      .release_region(stub_release[4*l +: 4]),
      .stub_drop(stub_drop[l])
    );
  end

  // update reads return through the bank of the registered layer
  logic [1:0] update_layer;

  always_ff @(posedge core_clk) begin
    update_layer <= update_read_layer;
  end

  always_comb begin
    case (update_layer)
      2'd0: update_read_data = bank_data[47:0];
      2'd1: update_read_data = bank_data[95:48];
      2'd2: update_read_data = bank_data[143:96];
      default: update_read_data = bank_data[191:144];
    endcase
  end

  // seed intake and queue
  logic         queue_read;
  logic [7:0]   queue_address;
  logic [111:0] queue_data;
  logic [8:0]   oldest;
  logic         seed_head_valid;
  logic [7:0]   seed_head_event;
  logic [7:0]   seed_head_count;
  logic [8:0]   seed_head_start;
  logic         seed_head_pop;

  seed_intake u_seed_intake (
    .clk(core_clk),
    .rst(rst),
    .released(released),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_last(seed_last),
    .seed_data(seed_data),
    .screen_read(queue_read),
    .screen_address(queue_address),
    .oldest(oldest),
    .read_data(queue_data),
    .head_valid(seed_head_valid),
    .head_event(seed_head_event),
    .head_count(seed_head_count),
    .head_start(seed_head_start),
    .head_pop(seed_head_pop),
    .seed_drop(seed_drop)
  );

  // event admission
  logic [1:0]   slot_pending;
  logic [15:0]  slot_event;
  logic [15:0]  slot_seeds;
  logic [17:0]  slot_start;
  logic [63:0]  slot_bases;
  logic [63:0]  slot_counts;
  logic [255:0] slot_windows;
  logic         fetch_start;
  logic         fetch_slot;
  logic         delimiter_done;
  logic         delimiter_slot;

  event_control u_event_control (
    .clk(core_clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .stub_head_valid(stub_head_valid),
    .stub_head_event(stub_head_event),
    .stub_head_region(stub_head_region),
    .stub_head_base(stub_head_base),
    .stub_head_count(stub_head_count),
    .stub_head_pop(stub_head_pop),
    .stub_release(stub_release),
    .seed_head_valid(seed_head_valid),
    .seed_head_event(seed_head_event),
    .seed_head_count(seed_head_count),
    .seed_head_start(seed_head_start),
    .seed_head_pop(seed_head_pop),
    .config_valid(config_valid),
    .config_word(core_config),
    .slot_pending(slot_pending),
    .slot_event(slot_event),
    .slot_seeds(slot_seeds),
    .slot_start(slot_start),
    .slot_bases(slot_bases),
    .slot_counts(slot_counts),
    .slot_windows(slot_windows),
    .cut_slot0(cut_slot0),
    .cut_slot1(cut_slot1),
    .fetch_start(fetch_start),
    .fetch_slot(fetch_slot),
    .delimiter_done(delimiter_done),
    .delimiter_slot(delimiter_slot),
    .seed_done(seed_done),
    .seed_done_slot(seed_done_slot),
    .layer_pending(layer_pending),
    .mismatch(mismatch),
    .applied_valid(applied_valid),
    .applied_generation(applied_generation),
    .applied_event(applied_event)
  );

  // stub screen
  stub_screen u_stub_screen (
    .clk(core_clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .slot_pending(slot_pending),
    .slot_event(slot_event),
    .slot_seeds(slot_seeds),
    .slot_start(slot_start),
    .slot_bases(slot_bases),
    .slot_counts(slot_counts),
    .slot_windows(slot_windows),
    .fetch_start(fetch_start),
    .fetch_slot(fetch_slot),
    .queue_read(queue_read),
    .queue_address(queue_address),
    .queue_data(queue_data),
    .seed_head_start(seed_head_start),
    .oldest(oldest),
    .update_read_valid(update_read_valid),
    .update_read_layer(update_read_layer),
    .bank_read(screen_read),
    .bank_address(screen_address),
    .bank_data(bank_data),
    .seed_out_valid(seed_out_valid),
    .seed_out_ready(seed_out_ready),
    .seed_out_delimiter(seed_out_delimiter),
    .seed_out_event(seed_out_event),
    .seed_out_state(seed_out_state),
    .seed_out_path(seed_out_path),
    .seed_out_candidates(seed_out_candidates),
    .seed_out_slot(seed_out_slot),
    .delimiter_done(delimiter_done),
    .delimiter_slot(delimiter_slot),
    .window_drop(window_drop)
  );

endmodule
