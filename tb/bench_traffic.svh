  // CONNECTIONS
  typedef struct {
    logic [31:0] client_address;
    logic [31:0] server_address;
    logic [15:0] client_port;
    logic [15:0] server_port;
    logic [31:0] client_sequence;
    logic [31:0] server_sequence;
    logic [4:0]  ingress_port;
  } connection_t;

  localparam logic [7:0] FLAGS_SYN = FLAG_SYN;
  localparam logic [7:0] FLAGS_SYN_ACK = FLAG_SYN | FLAG_ACK;
  localparam logic [7:0] FLAGS_ACK = FLAG_ACK;
  localparam logic [7:0] FLAGS_DATA = FLAG_PSH | FLAG_ACK;
  localparam logic [7:0] FLAGS_FIN = FLAG_FIN | FLAG_ACK;
  localparam logic [7:0] FLAGS_RST = FLAG_RST | FLAG_ACK;

  logic [31:0] packet_time_us = 32'd5000;   // timestamp of the packets sent
  int          connections_made = 0;
  bit          set_used [SETS] = '{default: 1'b0};

  // Runs name their connections by index into this pool.
  connection_t connections [1024];
  int          connection_count = 0;

  function automatic logic [199:0] tcp_word(connection_t connection, bit from_server, logic [7:0] flags,
                                            logic [15:0] length);
    metadata_t word;
    word = '0;
    if (from_server) begin
      word.source_address = connection.server_address;
      word.destination_address = connection.client_address;
      word.source_port = connection.server_port;
      word.destination_port = connection.client_port;
      word.sequence_number = connection.server_sequence;
    end else begin
      word.source_address = connection.client_address;
      word.destination_address = connection.server_address;
      word.source_port = connection.client_port;
      word.destination_port = connection.server_port;
      word.sequence_number = connection.client_sequence;
    end
    word.protocol = 8'd6;
    word.flags = flags;
    word.payload_length = length;
    word.ingress_port = connection.ingress_port;
    word.timestamp = packet_time_us;
    return word;
  endfunction

  function automatic set_t key_set(connection_t connection);
    return packet_set(metadata_t'(tcp_word(connection, 1'b0, 8'd0, 16'd0)));
  endfunction

  function automatic set_t connection_set(int id);
    return key_set(connections[id]);
  endfunction

  function automatic connection_t random_connection();
    connection_t connection;
    connections_made++;
    connection.client_address = {8'd10, 8'(connections_made >> 16), 8'(connections_made >> 8), 8'(connections_made)};
    connection.server_address = {8'd172, 8'd16, 8'($urandom), 8'($urandom)};
    connection.client_port = 16'(32768 + ($urandom % 28000));
    connection.server_port = ($urandom % 2 == 1) ? 16'd443 : 16'd502;
    connection.client_sequence = $urandom;
    connection.server_sequence = $urandom;
    connection.ingress_port = 5'(connections_made % PORTS);
    return connection;
  endfunction

  function automatic int add_connection(connection_t connection);
    connections[connection_count] = connection;
    set_used[key_set(connection)] = 1'b1;
    connection_count++;
    return connection_count - 1;
  endfunction

  // A connection in a set that no other connection of the run has used,
  // under the seed that the model holds now.
  function automatic int connection_in_free_set();
    connection_t connection;
    do
      connection = random_connection();
    while (set_used[key_set(connection)]);
    return add_connection(connection);
  endfunction

  function automatic int connection_in_set(set_t set);
    connection_t connection;
    do
      connection = random_connection();
    while (key_set(connection) != set);
    return add_connection(connection);
  endfunction

  // SEGMENTS
  task automatic send_segment(int id, bit from_server, logic [7:0] flags, logic [15:0] length, int delay = 0);
    logic [31:0] advance;
    advance = 32'(length) + 32'(flags[1]) + 32'(flags[0]);
    drive_packet(tcp_word(connections[id], from_server, flags, length), delay);
    if (from_server)
      connections[id].server_sequence += advance;
    else
      connections[id].client_sequence += advance;
  endtask

  task automatic open_connection(int id);
    send_segment(id, 1'b0, FLAGS_SYN, 16'd0);
    send_segment(id, 1'b1, FLAGS_SYN_ACK, 16'd0);
    send_segment(id, 1'b0, FLAGS_ACK, 16'd0);
  endtask

  task automatic exchange_data(int id, int rounds);
    for (int i = 0; i < rounds; i++) begin
      send_segment(id, 1'b0, FLAGS_DATA, 16'(40 + $urandom % 200));
      send_segment(id, 1'b1, FLAGS_DATA, 16'(100 + $urandom % 1300));
    end
  endtask

  // A segment behind the next expected sequence, then one beyond it.
  task automatic retransmit(int id);
    connections[id].client_sequence -= 32'd100;
    send_segment(id, 1'b0, FLAGS_DATA, 16'd100);
  endtask

  task automatic skip_ahead(int id);
    connections[id].server_sequence += 32'd1460;
    send_segment(id, 1'b1, FLAGS_DATA, 16'd536);
  endtask

  task automatic close_connection(int id);
    send_segment(id, 1'b0, FLAGS_FIN, 16'd0);
    send_segment(id, 1'b1, FLAGS_FIN, 16'd0);
    send_segment(id, 1'b0, FLAGS_ACK, 16'd0);
  endtask

  task automatic reset_connection(int id);
    send_segment(id, 1'b1, FLAGS_RST, 16'd0);
  endtask

  task automatic udp_packet();
    metadata_t word;
    word = '0;
    word.source_address = $urandom;
    word.destination_address = $urandom;
    word.source_port = 16'd5353;
    word.destination_port = 16'd5353;
    word.protocol = 8'd17;
    word.payload_length = 16'd90;
    word.ingress_port = 5'd3;
    word.timestamp = packet_time_us;
    drive_packet(word, 0);
  endtask

  // SETUP
  // Tracking on with the scanner off, so that outcomes follow from packet order.
  task automatic start_tracking();
    use_model = 1'b1;
    wait_tracker_ready(4000);
    write_register(REG_SCAN_INTERVAL, 32'd0);
    write_register(REG_CONTROL, 32'd1);
  endtask

  task automatic finish_traffic();
    idle_metadata();
    wait_annotations(200);
    wait_export_idle(64);
    check_exports_complete();
  endtask
