// Bank arbitration per cycle: ingress writes, then read port, then demapper.
// Ingress can write one even and one odd bank in a cycle.
// The read port and the demapper share each column's output register, so the demapper also
// yields whenever the read port wants a bank of its column, granted or not; that keeps the
// demapper's grant off the read port's.
module btr_ring_arbiter
  import lundy_pkg::*;
(
  // Ingress writes, one per bank parity
  input  logic [1:0]                        write_valid,
  input  logic [1:0][3:0]                   write_bank,
  input  logic [1:0][7:0]                   write_address,

  // Read port queue head
  input  logic                              read_valid,
  input  logic                              read_error,
  input  logic [3:0]                        read_bank,
  input  logic [7:0]                        read_address,
  output logic                              read_grant,

  // Demapper queue head
  input  logic                              demap_valid,
  input  logic                              demap_error,
  input  logic [3:0]                        demap_bank,
  input  logic [7:0]                        demap_address,
  output logic                              demap_grant,

  // Bank commands
  output logic [RING_BANKS-1:0]             bank_access,
  output logic [RING_BANKS-1:0]             bank_write,
  output logic [RING_BANKS-1:0][7:0]        bank_address,
  output logic [RING_BANKS-1:0]             bank_read_owner,
  output logic [RING_BANKS-1:0]             bank_demap_owner
);

  logic read_wants;
  logic demap_wants;
  logic read_issue;
  logic demap_issue;

  // Grants
  assign read_wants = read_valid && !read_error;
  assign demap_wants = demap_valid && !demap_error;
  assign read_issue = read_wants && !(write_valid[read_bank[0]] && write_bank[read_bank[0]] == read_bank);
  assign demap_issue = demap_wants && !(write_valid[demap_bank[0]] && write_bank[demap_bank[0]] == demap_bank)
                    && !(read_wants && read_bank[3:2] == demap_bank[3:2]);

  // Error entries need no bank
  assign read_grant = read_issue || (read_valid && read_error);
  assign demap_grant = demap_issue || (demap_valid && demap_error);

  // Bank commands
  always_comb begin
    for (int bank = 0; bank < RING_BANKS; bank++) begin
      bank_write[bank] = write_valid[bank % 2] && write_bank[bank % 2] == 4'(bank);
      bank_read_owner[bank] = read_issue && read_bank == 4'(bank);
      bank_demap_owner[bank] = demap_issue && demap_bank == 4'(bank);
      bank_access[bank] = bank_write[bank] || bank_read_owner[bank] || bank_demap_owner[bank];

      if (bank_write[bank]) begin
        bank_address[bank] = write_address[bank % 2];
      end else if (bank_read_owner[bank]) begin
        bank_address[bank] = read_address;
      end else begin
        bank_address[bank] = demap_address;
      end
    end
  end

endmodule
