// Slot records of one track. An accepted header takes the lowest free slot,
// the framer marks it complete, and the hub's frees return slots to free. A
// disable abandons the slot being written and keeps the complete ones, which
// the hub frees once no release reads them.
module track_slot_table
  import deskew_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enabled,
  input  logic allocate,
  input  logic [15:0] header_count,
  input  logic [5:0] header_length,
  input  logic [3:0] free_mask,
  input  logic check_valid,
  input  logic complete,
  input  logic [1:0] write_slot,
  input  logic [1:0] check_flags,
  output logic free_found,
  output logic [1:0] free_slot,
  output logic [3:0][1:0] slot_state,
  output logic [3:0][15:0] slot_count,
  output logic [3:0][5:0] slot_length,
  output logic [3:0][1:0] slot_flags,
  output logic [3:0] slot_epoch,
  output logic [1:0] newest_slot,
  output logic newest_valid
);

  // Lowest free slot
  always_comb begin
    free_found = 1'b1;
    free_slot = 2'd0;
    if (slot_state[0] == SLOT_FREE) begin
      free_slot = 2'd0;
    end else if (slot_state[1] == SLOT_FREE) begin
      free_slot = 2'd1;
    end else if (slot_state[2] == SLOT_FREE) begin
      free_slot = 2'd2;
    end else if (slot_state[3] == SLOT_FREE) begin
      free_slot = 2'd3;
    end else begin
      free_found = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_slot <= '0;
      newest_valid <= 1'b0;
    end else if (allocate && free_found) begin
      newest_slot <= free_slot;
      newest_valid <= 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic take;
    logic header_clk;
    logic [15:0] count;
    logic [5:0] length;
    logic epoch;

    assign take = enabled && allocate && free_found && free_slot == 2'(s);

    // Header fields, loaded at allocation
    clock_gate u_header_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        length <= '0;
        epoch <= 1'b0;
      end else begin
        count <= header_count;
        length <= header_length;
        epoch <= !epoch;
      end
    end

    assign slot_count[s] = count;
    assign slot_length[s] = length;
    assign slot_epoch[s] = epoch;

    // State and flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
        slot_flags[s] <= '0;
      end else if (!enabled) begin
        if (free_mask[s] || slot_state[s] == SLOT_WRITING) begin
          slot_state[s] <= SLOT_FREE;
        end
      end else if (take) begin
        slot_state[s] <= SLOT_WRITING;
        slot_flags[s] <= '0;
      end else begin
        if (check_valid && write_slot == 2'(s)) begin
          slot_flags[s] <= check_flags;
        end

        if (free_mask[s]) begin
          slot_state[s] <= SLOT_FREE;
        end else if (complete && write_slot == 2'(s)) begin
          slot_state[s] <= SLOT_COMPLETE;
        end
      end
    end
  end

endmodule
