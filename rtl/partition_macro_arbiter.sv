// Access to one macro: the hub's read first, else one pending write of its
// two tracks, taking turns when both wait. The track to write is chosen a
// cycle ahead from the pending flags the two tracks will hold after the edge,
// so the wide data and address selects run straight from a register.
module partition_macro_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic read,
  input  logic [8:0] read_address,
  input  logic [1:0] pending_valid,
  input  logic [1:0] pending_load,
  input  logic [1:0] pending_next,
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
  logic turn_next;
  logic [1:0] valid_next;

  // Track 0 of the pair is local track m, track 1 is m + 4
  assign write = !read && pending_valid[pick];
  assign write_grant[0] = write && !pick;
  assign write_grant[1] = write && pick;

  // A granted word leaves its pending register unless a new one is loaded
  assign valid_next = pending_next & ~(write_grant & ~pending_load);
  assign turn_next = write ? !pick : turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      pick <= 1'b0;
    end else begin
      turn <= turn_next;
      pick <= (valid_next == 2'b11) ? turn_next : valid_next[1];
    end
  end

  // Macro port
  assign memory_enable = read || write;
  assign write_enable = write;
  assign read_enable = read;
  assign address = read ? read_address : {pick, pending_slot[pick], pending_word[pick]};
  assign write_data = pending_data[pick];

endmodule
