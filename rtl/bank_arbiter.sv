// ============================================================================
// bank_arbiter.sv   read-first arbiter of one line slot
// ============================================================================

module bank_arbiter
  import pilotfish_pkg::*;
#(
  parameter logic PARITY = 1'b0
) (
  // Panel read request (RD0)
  input  logic                  read_valid,
  input  logic                  read_slot,
  input  logic [ADDR_BITS-1:0]  read_address,

  // Skid buffer head (W2)
  input  logic                  write_valid,
  input  logic                  write_slot,
  input  logic [ADDR_BITS-1:0]  write_address,

  // Grant, loaded into the slot's input registers
  output logic                  grant_read,
  output logic                  grant_write,
  output logic [ADDR_BITS-1:0]  address
);

  assign grant_read  = read_valid & (read_slot == PARITY);
  assign grant_write = write_valid & (write_slot == PARITY) & ~grant_read;
  assign address     = grant_read ? read_address : write_address;

endmodule
