// Snowdrop-KFS Kalman track-fit scheduler

module snowdrop_kfs #(
    parameter int WORKERS = 4
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,

    // seeds
    input  logic         seed_valid,
    output logic         seed_ready,
    input  logic         seed_last,
    input  logic [111:0] seed_data,

    // stubs, one stream per layer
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

    // tracks
    output logic         track_valid,
    input  logic         track_ready,
    output logic         track_last,
    output logic [95:0]  track_data,

    // event marker
    input  logic         event_sync_in,
    input  logic [7:0]   event_number_in,
    output logic         event_sync_out,
    output logic [7:0]   event_number_out,

    // configuration slave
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

    // scan, read once the chains are stitched
    input  logic         scan_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // One grant a cycle and one capture every four cycles per worker cap the pool at four
    localparam int POOL = WORKERS < 4 ? WORKERS : 4;

    logic                rst;
    logic                core_released;

    logic                seed_out_valid;
    logic                seed_out_ready;
    logic                seed_out_delimiter;
    logic [7:0]          seed_out_event;
    logic [71:0]         seed_out_state;
    logic [43:0]         seed_out_path;
    logic [2:0]          seed_out_candidates;
    logic                seed_out_slot;
    logic                seed_done;
    logic                seed_done_slot;
    logic                update_read_valid;
    logic [1:0]          update_read_layer;
    logic [7:0]          update_read_address;
    logic [47:0]         update_read_data;
    logic [15:0]         cut_slot0;
    logic [15:0]         cut_slot1;

    logic                admit;
    logic                admit_room;
    logic [6:0]          admit_entry;

    logic                grant_second;
    logic                grant_bypass;
    logic [3:0]          grant_bypass_copy;
    logic                grant_parked;
    logic                grant_seed;
    logic [2:0]          grant_offset;
    logic [71:0]         head_state;
    logic [43:0]         head_path;
    logic                head_slot;
    logic [6:0]          head_entry;
    logic [1:0]          head_layer;
    logic                head_loaded;
    logic [7:0]          layer_pending;

    logic                store_write;
    logic                store_read;
    logic [5:0]          store_row;
    logic [255:0]        store_read_data;

    logic                issue_valid;
    logic [255:0]        issue_node;
    logic [47:0]         issue_stub;
    logic [15:0]         issue_cut;
    logic [POOL-1:0]     issue_capture;
    logic [POOL-1:0]     result_valid;
    logic [POOL*4-1:0]   result_valid_copy;
    logic [POOL*256-1:0] result_node;
    logic [POOL-1:0]     result_failed;

    logic [255:0]        return_node;
    logic                return_continue;
    logic [3:0]          return_continue_copy;
    logic                return_end;
    logic [2:0]          return_span;
    logic [1:0]          return_next_layer;
    logic [7:0]          return_next_address;
    logic [2:0]          return_next_code;

    // Synchronize the core reset
    reset_sync u_core_reset (
        .clk  (core_clk),
        .rst_n   (core_rst_n),
        .released(core_released),
        .rst     (rst)
    );

    // Intakes, screen, event control and configuration
    stream_front u_front (
        .core_clk            (core_clk),
        .rst                 (rst),
        .released            (core_released),
        .core_rst_n          (core_rst_n),
        .fabric_clk          (fabric_clk),
        .fabric_rst_n        (fabric_rst_n),
        .scan_enable         (scan_enable),
        .seed_valid          (seed_valid),
        .seed_ready          (seed_ready),
        .seed_last           (seed_last),
        .seed_data           (seed_data),
        .stub0_valid         (stub0_valid),
        .stub0_ready         (stub0_ready),
        .stub0_last          (stub0_last),
        .stub0_data          (stub0_data),
        .stub1_valid         (stub1_valid),
        .stub1_ready         (stub1_ready),
        .stub1_last          (stub1_last),
        .stub1_data          (stub1_data),
        .stub2_valid         (stub2_valid),
        .stub2_ready         (stub2_ready),
        .stub2_last          (stub2_last),
        .stub2_data          (stub2_data),
        .stub3_valid         (stub3_valid),
        .stub3_ready         (stub3_ready),
        .stub3_last          (stub3_last),
        .stub3_data          (stub3_data),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hresp           (ahb_hresp),
        .seed_out_valid      (seed_out_valid),
        .seed_out_ready      (seed_out_ready),
        .seed_out_delimiter  (seed_out_delimiter),
        .seed_out_event      (seed_out_event),
        .seed_out_state      (seed_out_state),
        .seed_out_path       (seed_out_path),
        .seed_out_candidates (seed_out_candidates),
        .seed_out_slot       (seed_out_slot),
        .seed_done           (seed_done),
        .seed_done_slot      (seed_done_slot),
        .layer_pending       (layer_pending),
        .update_read_valid   (update_read_valid),
        .update_read_layer   (update_read_layer),
        .update_read_address (update_read_address),
        .update_read_data    (update_read_data),
        .cut_slot0           (cut_slot0),
        .cut_slot1           (cut_slot1)
    );

    // Pass the event marker north
    event_marker u_event_marker (
        .clk       (core_clk),
        .sync_in   (event_sync_in),
        .number_in (event_number_in),
        .sync_out  (event_sync_out),
        .number_out(event_number_out)
    );

    // Grant one slot a cycle
    dispatch_arbiter #(
        .WORKERS(POOL)
    ) u_arbiter (
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_enable         (scan_enable),
        .seed_out_valid      (seed_out_valid),
        .seed_out_ready      (seed_out_ready),
        .seed_out_delimiter  (seed_out_delimiter),
        .seed_out_state      (seed_out_state),
        .seed_out_path       (seed_out_path),
        .seed_out_candidates (seed_out_candidates),
        .seed_out_slot       (seed_out_slot),
        .admit_room          (admit_room),
        .admit_entry         (admit_entry),
        .admit               (admit),
        .return_continue     (return_continue),
        .return_continue_copy(return_continue_copy),
        .return_end          (return_end),
        .return_span         (return_span),
        .return_next_layer   (return_next_layer),
        .return_next_address (return_next_address),
        .return_next_code    (return_next_code),
        .grant_second        (grant_second),
        .grant_bypass        (grant_bypass),
        .grant_bypass_copy   (grant_bypass_copy),
        .grant_parked        (grant_parked),
        .grant_seed          (grant_seed),
        .grant_offset        (grant_offset),
        .update_read_valid   (update_read_valid),
        .update_read_layer   (update_read_layer),
        .update_read_address (update_read_address),
        .head_state          (head_state),
        .head_path           (head_path),
        .head_slot           (head_slot),
        .head_entry          (head_entry),
        .head_layer          (head_layer),
        .head_loaded         (head_loaded),
        .store_write         (store_write),
        .store_read          (store_read),
        .store_row           (store_row)
    );

    // Hold nodes that lost their turn
    parked_store u_store (
        .clk       (core_clk),
        .rst       (rst),
        .write     (store_write),
        .read      (store_read),
        .row       (store_row),
        .write_data(return_node),
        .read_data (store_read_data)
    );

    // Issue to the workers and merge their results
    state_crossbar #(
        .WORKERS(POOL)
    ) u_crossbar (
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_enable         (scan_enable),
        .grant_second        (grant_second),
        .grant_bypass        (grant_bypass),
        .grant_bypass_copy   (grant_bypass_copy),
        .grant_parked        (grant_parked),
        .grant_seed          (grant_seed),
        .grant_offset        (grant_offset),
        .grant_layer         (update_read_layer),
        .grant_address       (update_read_address),
        .head_state          (head_state),
        .head_path           (head_path),
        .head_slot           (head_slot),
        .head_entry          (head_entry),
        .head_layer          (head_layer),
        .head_loaded         (head_loaded),
        .update_read_data    (update_read_data),
        .store_read_data     (store_read_data),
        .cut_slot0           (cut_slot0),
        .cut_slot1           (cut_slot1),
        .issue_valid         (issue_valid),
        .issue_node          (issue_node),
        .issue_stub          (issue_stub),
        .issue_cut           (issue_cut),
        .issue_capture       (issue_capture),
        .result_valid        (result_valid),
        .result_valid_copy   (result_valid_copy),
        .result_node         (result_node),
        .result_failed       (result_failed),
        .return_node         (return_node),
        .return_continue     (return_continue),
        .return_continue_copy(return_continue_copy),
        .return_end          (return_end),
        .return_span         (return_span),
        .return_next_layer   (return_next_layer),
        .return_next_address (return_next_address),
        .return_next_code    (return_next_code),
        .layer_pending       (layer_pending)
    );

    // Worker pool
    for (genvar worker = 0; worker < POOL; worker++) begin : g_worker
        kalman_worker u_worker (
            .clk          (core_clk),
            .rst          (rst),
            .issue_capture(issue_capture[worker]),
            .issue_valid  (issue_valid),
            .issue_node   (issue_node),
            .issue_stub   (issue_stub),
            .issue_cut    (issue_cut),
            .result_valid (result_valid[worker]),
            .result_valid_copy(result_valid_copy[4 * worker +: 4]),
            .result_node  (result_node[256 * worker +: 256]),
            .result_failed(result_failed[worker])
        );
    end

    // Best track per seed, in seed order
    reorder_buffer u_reorder (
        .clk             (core_clk),
        .rst             (rst),
        .scan_enable     (scan_enable),
        .admit           (admit),
        .admit_delimiter (seed_out_delimiter),
        .admit_event     (seed_out_event),
        .admit_state     (seed_out_state),
        .admit_candidates(seed_out_candidates),
        .admit_slot      (seed_out_slot),
        .admit_room      (admit_room),
        .admit_entry     (admit_entry),
        .result_end      (return_end),
        .result_entry    (return_node[208:202]),
        .result_state    (return_node[71:0]),
        .result_chi2     (return_node[195:180]),
        .result_hits     (return_node[198:196]),
        .result_lo       (return_node[210:209]),
        .result_span     (return_span),
        .result_slot     (return_node[201]),
        .seed_done       (seed_done),
        .seed_done_slot  (seed_done_slot),
        .track_valid     (track_valid),
        .track_last      (track_last),
        .track_data      (track_data),
        .track_ready     (track_ready)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
