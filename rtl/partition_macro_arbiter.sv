// Access to one macro: the hub's read first, else one pending write of its
// two tracks, taking turns when both wait
module partition_macro_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic read,
  input  logic [8:0] read_address,
  input  logic [1:0] pending_valid,
  input  logic [1:0][1:0] pending_slot,
  input  logic [1:0][5:0] pending_word,
  input  logic [1:0][63:0] pending_data,
  output logic [1:0] write_grant,
  output logic write,
  output logic memory_enable,
  output logic write_enable,
  output logic read_enable,
  output logic [8:0] address,
  output logic [63:0] write_data
);

  logic turn;
  logic pick;

  // Track 0 of the pair is local track m, track 1 is m + 4
  always_comb begin
    if (pending_valid == 2'b11) begin
      pick = turn;
    end else begin
      pick = pending_valid[1];
    end
  end

  assign write = !read && pending_valid != 2'b00;
  assign write_grant[0] = write && !pick;
  assign write_grant[1] = write && pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (write) begin
      turn <= !pick;
    end
  end

  // Macro port
  assign memory_enable = read || write;
  assign write_enable = write;
  assign read_enable = read;
  assign address = read ? read_address : {pick, pending_slot[pick], pending_word[pick]};
  assign write_data = pending_data[pick];

endmodule
