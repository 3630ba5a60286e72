// Event playback of the comparison testbenches

  localparam int EntryLimit = 131072;
  localparam int ProgressStep = 100000;

  // Event types
  localparam logic [7:0] EventStream = 8'h01;
  localparam logic [7:0] EventCoreReset = 8'h02;
  localparam logic [7:0] EventStreamReset = 8'h03;
  localparam logic [7:0] EventEnd = 8'h04;
  localparam logic [7:0] EventTestMode = 8'h05;
  localparam logic [79:0] Unused = '1;

  // Shared stimulus
  logic        core_clk = 1'b0;
  logic        stream_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        stream_rst_n = 1'b1;
  logic        stream_valid = 1'b0;
  logic [31:0] stream_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;

  // Events
  logic [79:0] events [EntryLimit];
  int          event_count;
  int          end_edge;
  string       events_path;
  string       run_name;
  real         period_ns;

  // Playback
  int core_edge;
  int stream_index;
  int control_index;
  int next_control_edge;
  int core_release_edge;
  int stream_release_edge;

  function automatic int entry_edge(logic [79:0] entry);
    return int'(entry[71:40]);
  endfunction

  task automatic stop_run(bit passed, string text);
    if (passed) $display("COMPARE PASS %s", text);
    else $display("COMPARE FAIL %s", text);
    $finish;
    #(period_ns);
  endtask

  // Read the run settings and events
  task automatic read_settings();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.680;
    if (!$value$plusargs("events=%s", events_path)) stop_run(1'b0, "no +events given");
    if (!$value$plusargs("name=%s", run_name)) run_name = events_path;
    load_events();
  endtask

  // Load and check the events
  task automatic load_events();
    int previous_edge;
    int previous_stream_edge;
    logic [7:0] kind;

    foreach (events[i]) events[i] = Unused;
    $readmemh(events_path, events);
    event_count = 0;
    while (event_count < EntryLimit && events[event_count] !== Unused) event_count++;
    if (event_count == 0) stop_run(1'b0, $sformatf("%s: no events in %s", run_name, events_path));

    end_edge = -1;
    previous_edge = 0;
    previous_stream_edge = 0;
    for (int i = 0; i < event_count; i++) begin
      kind = events[i][79:72];
      if (entry_edge(events[i]) < previous_edge)
        stop_run(1'b0, $sformatf("%s: event %0d is out of edge order", run_name, i));
      previous_edge = entry_edge(events[i]);
      case (kind)
        EventStream: begin
          if (previous_edge % 3 != 0 || previous_edge <= previous_stream_edge)
            stop_run(1'b0, $sformatf("%s: stream word %0d is not on a free stream edge", run_name, i));
          previous_stream_edge = previous_edge;
        end
        EventCoreReset, EventStreamReset, EventTestMode: ;
        EventEnd: end_edge = previous_edge;
        default: stop_run(1'b0, $sformatf("%s: event %0d has unknown type %02h", run_name, i, kind));
      endcase
    end
    if (end_edge < 0) stop_run(1'b0, $sformatf("%s: no end event", run_name));
  endtask

  // Find the next reset, test_mode or end event
  task automatic seek_control();
    while (control_index < event_count && events[control_index][79:72] == EventStream)
      control_index++;
    next_control_edge = control_index < event_count ? entry_edge(events[control_index]) : -1;
  endtask

  // Apply the resets of the events at the start
  task automatic start_resets();
    core_release_edge = -1;
    stream_release_edge = -1;
    control_index = 0;
    while (control_index < event_count && entry_edge(events[control_index]) == 0) begin
      case (events[control_index][79:72])
        EventCoreReset: core_release_edge = int'(events[control_index][31:0]);
        EventStreamReset: stream_release_edge = int'(events[control_index][31:0]);
        EventTestMode: test_mode = events[control_index][0];
        default: ;
      endcase
      control_index++;
    end
    seek_control();
  endtask

  // Apply the reset and test_mode events of this edge
  task automatic apply_resets();
    if (core_edge == core_release_edge) core_rst_n = 1'b1;
    if (core_edge == stream_release_edge) stream_rst_n = 1'b1;
    while (control_index < event_count && entry_edge(events[control_index]) <= core_edge) begin
      case (events[control_index][79:72])
        EventCoreReset: begin
          core_rst_n = 1'b0;
          core_release_edge = core_edge + int'(events[control_index][31:0]);
        end
        EventStreamReset: begin
          stream_rst_n = 1'b0;
          stream_release_edge = core_edge + int'(events[control_index][31:0]);
        end
        EventTestMode: test_mode = events[control_index][0];
        default: ;
      endcase
      control_index++;
    end
    seek_control();
  endtask

  // Drive the stream word sampled at the given edge
  task automatic drive_stream(int target);
    while (stream_index < event_count && events[stream_index][79:72] != EventStream)
      stream_index++;
    if (stream_index < event_count && entry_edge(events[stream_index]) == target) begin
      stream_valid = 1'b1;
      stream_data = events[stream_index][31:0];
      stream_index++;
    end else begin
      stream_valid = 1'b0;
      stream_data = '0;
    end
  endtask

  // Play the events on both designs
  // The including testbench must define check_edge(), which runs just
  // before each rising core edge with core_edge set.
  task automatic play_events();
    real quarter;

    // Pull both resets low before the first edge
    quarter = period_ns / 4.0;
    start_resets();
    #(quarter / 2.0);
    core_rst_n = 1'b0;
    stream_rst_n = 1'b0;
    #(quarter / 2.0);
    drive_stream(3);
    #(quarter);

    // Check just before each rising edge, then clock both designs
    for (core_edge = 1; core_edge <= end_edge; core_edge++) begin
      check_edge();

      core_clk = 1'b1;
      if (core_edge % 3 == 0) stream_clk = 1'b1;
      if (core_edge == next_control_edge || core_edge == core_release_edge
          || core_edge == stream_release_edge) begin
        #(quarter);
        apply_resets();
        #(quarter);
      end else begin
        #(quarter * 2.0);
      end
      core_clk = 1'b0;
      if (core_edge % 3 == 1) stream_clk = 1'b0;
      if (core_edge % 3 == 0) drive_stream(core_edge + 3);
      #(quarter * 2.0);
    end
  endtask
