// The window, 512 lines in four copies with even lines in bank 0 and odd lines
// in bank 1. A read port reads the line of its address and the next one and
// rotates them to the address, and the comparator right behind it marks the
// equal leading bytes up to the block end, so only those flags leave the
// window and the scorer turns them into lengths. During an extension, copy 2
// reads the candidate and copy 3 the current bytes, and their compare leaves
// as a length.
module lzms_window #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic                       clk,
  input  logic                       reset_n,

  // slot of the next cycle
  input  logic                       write_next,
  input  logic [8:0]                 write_line,
  input  logic                       search_next,
  input  logic                       extend_next,
  input  logic [3:0][12:0]           read_address,

  // write data, held through the write cycle
  input  logic [127:0]               write_data,

  // bytes at the issued position, in the address cycle
  input  logic [8*COMPARE_BYTES-1:0] current_bytes,

  // bytes from the position to its block end, in the read cycle
  input  logic [4:0]                 remaining,

  // in the cycle after the read: leading[copy][k] is set when bytes 0 to k
  // of the candidate equal the current bytes and lie in the block
  output logic [3:0][COMPARE_BYTES-1:0] leading,
  output logic [4:0]                    extend_length
);

  // address registers
  logic [3:0][1:0] enable;
  logic [3:0][1:0] write_enable;
  logic [3:0][1:0][7:0] address;
  logic [3:0][4:0] rotation;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      logic read;

      read = search_next || (extend_next && copy >= 2);
      if (!reset_n) begin
        enable[copy]       <= 2'b00;
        write_enable[copy] <= 2'b00;
      end else if (write_next) begin
        enable[copy]       <= {write_line[0], !write_line[0]};
        write_enable[copy] <= {write_line[0], !write_line[0]};
      end else begin
        enable[copy]       <= {read, read};
        write_enable[copy] <= 2'b00;
      end
    end
  end

  // bank 0 holds the even line of the pair, so an odd line reads the next word
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      logic [8:0] line;

      line = read_address[copy][12:4];
      if (write_next) begin
        address[copy][0] <= write_line[8:1];
        address[copy][1] <= write_line[8:1];
      end else begin
        address[copy][0] <= line[8:1] + 8'(line[0]);
        address[copy][1] <= line[8:1];
      end
      rotation[copy] <= read_address[copy][4:0];
    end
  end

  // macros
  logic [3:0][1:0][127:0] read_data;

  lzms_window_ram u_copy0_bank0 (
    .clk        (clk),
    .enable     (enable[0][0]),
    .write      (write_enable[0][0]),
    .address    (address[0][0]),
    .write_data (write_data),
    .read_data  (read_data[0][0])
  );

  lzms_window_ram u_copy0_bank1 (
    .clk        (clk),
    .enable     (enable[0][1]),
    .write      (write_enable[0][1]),
    .address    (address[0][1]),
    .write_data (write_data),
    .read_data  (read_data[0][1])
  );

  lzms_window_ram u_copy1_bank0 (
    .clk        (clk),
    .enable     (enable[1][0]),
    .write      (write_enable[1][0]),
    .address    (address[1][0]),
    .write_data (write_data),
    .read_data  (read_data[1][0])
  );

  lzms_window_ram u_copy1_bank1 (
    .clk        (clk),
    .enable     (enable[1][1]),
    .write      (write_enable[1][1]),
    .address    (address[1][1]),
    .write_data (write_data),
    .read_data  (read_data[1][1])
  );

  lzms_window_ram u_copy2_bank0 (
    .clk        (clk),
    .enable     (enable[2][0]),
    .write      (write_enable[2][0]),
    .address    (address[2][0]),
    .write_data (write_data),
    .read_data  (read_data[2][0])
  );

  lzms_window_ram u_copy2_bank1 (
    .clk        (clk),
    .enable     (enable[2][1]),
    .write      (write_enable[2][1]),
    .address    (address[2][1]),
    .write_data (write_data),
    .read_data  (read_data[2][1])
  );

  lzms_window_ram u_copy3_bank0 (
    .clk        (clk),
    .enable     (enable[3][0]),
    .write      (write_enable[3][0]),
    .address    (address[3][0]),
    .write_data (write_data),
    .read_data  (read_data[3][0])
  );

  lzms_window_ram u_copy3_bank1 (
    .clk        (clk),
    .enable     (enable[3][1]),
    .write      (write_enable[3][1]),
    .address    (address[3][1]),
    .write_data (write_data),
    .read_data  (read_data[3][1])
  );

  // read cycle registers
  // The rotation drives every byte of its rotator, so it is held once for each
  // byte group to keep the select off a long buffer tree.
  localparam int GROUPS = 8;

  logic [3:0][GROUPS-1:0][4:0] read_rotation;
  logic [8*COMPARE_BYTES-1:0]  read_current;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      read_rotation[copy] <= {GROUPS{rotation[copy]}};
    end
    read_current <= current_bytes;
  end

  // rotators and comparators
  logic [3:0][8*COMPARE_BYTES-1:0] candidate;
  logic [3:0][COMPARE_BYTES-1:0]   leading_next;
  logic [4:0]                      extend_length_next;

  for (genvar copy = 0; copy < 4; copy++) begin : g_port
    lzms_byte_rotator #(
      .BYTES  (COMPARE_BYTES),
      .GROUPS (GROUPS)
    ) u_rotator (
      .window_bytes ({read_data[copy][1], read_data[copy][0]}),
      .offset       (read_rotation[copy]),
      .result       (candidate[copy])
    );

    lzms_match_length #(
      .BYTES (COMPARE_BYTES)
    ) u_compare (
      .candidate (candidate[copy]),
      .current   (read_current),
      .leading   (leading_next[copy]),
      .length    ()
    );
  end

  lzms_match_length #(
    .BYTES (COMPARE_BYTES)
  ) u_extend_compare (
    .candidate (candidate[2]),
    .current   (candidate[3]),
    .leading   (),
    .length    (extend_length_next)
  );

  // bytes inside the block
  logic [COMPARE_BYTES-1:0] in_block;

  always_comb begin
    for (int k = 0; k < COMPARE_BYTES; k++) begin
      in_block[k] = 5'(k) < remaining;
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      leading[copy] <= leading_next[copy] & in_block;
    end
    extend_length <= extend_length_next;
  end

endmodule
