// Host read error flag of release 2.1 (status bit 3), in the spare cell types of release 2.0.
// Written from the patched register_file: the flag is set by a taken completion with status 3,
// held, and cleared by the core reset; a read of address 0x01 returns it in bit 3. The ECO
// script (flow/scripts/metal_eco.tcl) maps each cell onto a free spare and binds the ports
// as host_error.tsv lists. The address and status inputs are the flip-flops' QN outputs.
module host_error (
  input  address_n0,
  input  address_n1,
  input  address_n2,
  input  address_n3,
  input  address_n4,
  input  address_n5,
  input  address_n6,
  input  address_n7,
  input  taken_n,
  input  status_n0,
  input  status_n1,
  input  status_n2,
  input  core_reset,
  input  read_data,
  input  tie_high,
  input  clock,
  input  scan_enable,
  input  scan_in,
  output read_data_next,
  output scan_out
);

  wire address_12;
  wire address_34;
  wire address_1234;
  wire address_56;
  wire address_0156;
  wire status_decode_n;
  wire flag_read;
  wire read_data_next_n;
  wire taken_status0;
  wire status2;
  wire status1_only;
  wire set_n;
  wire flag_next;
  wire flag_n;

  // address 0x01
  NAND2x1_ASAP7_75t_L decode_12 (.A(address_n1), .B(address_n2), .Y(address_12));
  NAND2x1_ASAP7_75t_L decode_34 (.A(address_n3), .B(address_n4), .Y(address_34));
  NOR2x1_ASAP7_75t_L decode_1234 (.A(address_12), .B(address_34), .Y(address_1234));
  NAND2x1_ASAP7_75t_L decode_56 (.A(address_n5), .B(address_n6), .Y(address_56));
  NOR2x1_ASAP7_75t_L decode_0156 (.A(address_56), .B(address_n0), .Y(address_0156));
  NAND2x1_ASAP7_75t_L decode_status (.A(address_1234), .B(address_0156), .Y(status_decode_n));

  // read answer bit 3
  NOR2x1_ASAP7_75t_L read_flag (.A(flag_n), .B(status_decode_n), .Y(flag_read));
  AOI22x1_ASAP7_75t_L read_merge (.A1(flag_read), .A2(address_n7), .B1(read_data), .B2(tie_high), .Y(read_data_next_n));
  INVx1_ASAP7_75t_L read_drive (.A(read_data_next_n), .Y(read_data_next));

  // completion with status 3 taken
  NOR2x1_ASAP7_75t_L set_taken (.A(taken_n), .B(status_n0), .Y(taken_status0));
  INVx1_ASAP7_75t_L set_status2 (.A(status_n2), .Y(status2));
  NOR2x1_ASAP7_75t_L set_status1 (.A(status_n1), .B(status2), .Y(status1_only));
  NAND2x1_ASAP7_75t_L set_decode (.A(taken_status0), .B(status1_only), .Y(set_n));

  // flag, held until the core reset
  AOI22x1_ASAP7_75t_L flag_hold (.A1(flag_n), .A2(set_n), .B1(core_reset), .B2(tie_high), .Y(flag_next));
  SDFHx1_ASAP7_75t_L flag (.CLK(clock), .D(flag_next), .SE(scan_enable), .SI(scan_in), .QN(flag_n));

  assign scan_out = flag_n;

endmodule
