// ======================================================================
// macro_access_model.v
// Register file macros reduced to their accesses
// ======================================================================

// Stand-ins for the two macros in the macro access proof. Each keeps its
// last write and its last read, with a mark that toggles on every access,
// and drives them into a record box whose pins the proof compares at every
// tick. A read returns the word of a second box, which can be any value
// but is the same in both designs. The stand-in follows the macro's own
// simulation model: a write and a read happen only on a rising clock edge
// with their enable high, and the read data holds otherwise.

(* blackbox *)
module access_record_128x64 (
  input        write_mark,
  input  [6:0] write_address,
  input [63:0] write_data,
  input [63:0] write_mask,
  input        read_mark,
  input  [6:0] read_address
);
endmodule

(* blackbox *)
module access_record_64x64 (
  input        write_mark,
  input  [5:0] write_address,
  input [63:0] write_data,
  input [63:0] write_mask,
  input        read_mark,
  input  [5:0] read_address
);
endmodule

(* blackbox *)
module stored_word (
  output [63:0] word
);
endmodule

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input       [6:0] raddr_in,
  input             rclk,
  input             ren_in,
  input       [6:0] waddr_in,
  input             wclk,
  input      [63:0] wdata_in,
  input             wen_in,
  input      [63:0] wmask_in
);

  reg        write_mark;
  reg  [6:0] write_address;
  reg [63:0] write_data;
  reg [63:0] write_mask;
  reg        read_mark;
  reg  [6:0] read_address;
  wire [63:0] word;

  always @(posedge wclk) begin
    if (wen_in) begin
      write_mark    <= ~write_mark;
      write_address <= waddr_in;
      write_data    <= wdata_in;
      write_mask    <= wmask_in;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_mark    <= ~read_mark;
      read_address <= raddr_in;
      rdata_out    <= word;
    end
  end

  stored_word u_stored (.word(word));

  access_record_128x64 u_record (
    .write_mark    (write_mark),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_mark     (read_mark),
    .read_address  (read_address)
  );

endmodule

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input       [5:0] raddr_in,
  input             rclk,
  input             ren_in,
  input       [5:0] waddr_in,
  input             wclk,
  input      [63:0] wdata_in,
  input             wen_in,
  input      [63:0] wmask_in
);

  reg        write_mark;
  reg  [5:0] write_address;
  reg [63:0] write_data;
  reg [63:0] write_mask;
  reg        read_mark;
  reg  [5:0] read_address;
  wire [63:0] word;

  always @(posedge wclk) begin
    if (wen_in) begin
      write_mark    <= ~write_mark;
      write_address <= waddr_in;
      write_data    <= wdata_in;
      write_mask    <= wmask_in;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_mark    <= ~read_mark;
      read_address <= raddr_in;
      rdata_out    <= word;
    end
  end

  stored_word u_stored (.word(word));

  access_record_64x64 u_record (
    .write_mark    (write_mark),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_mark     (read_mark),
    .read_address  (read_address)
  );

endmodule
