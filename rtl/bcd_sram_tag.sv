// Tag array wrapper around one 64x28 single-port macro.
module bcd_sram_tag (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic [5:0] address;
  logic       chip_enable;

  assign address = write_enable ? write_address : read_address;
  assign chip_enable = read_enable | write_enable;

  fakeram7_64x28 macro_tag (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
