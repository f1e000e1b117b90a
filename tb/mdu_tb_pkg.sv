// Shared bench state, flit tags and error reporting
package mdu_tb_pkg;

  localparam int LOCAL = 4;
  localparam int ERROR_PRINT_LIMIT = 40;

  // tag position in the payload
  localparam int TAG_LSB = 32;
  localparam int TAG_MSB = 63;

  longint cycle;
  int errors;
  bit checks_on;
  string run_name = "";

  // HWDATA from a fall of fab_rst_n on: the write's data kept, or a master on the same reset
  typedef enum int {
    RESET_DATA_KEPT,
    RESET_DATA_CHANGING,
    RESET_DATA_ZERO
  } reset_data_t;

  function automatic string port_name(input int port);
    case (port)
      0: return "xp";
      1: return "xm";
      2: return "yp";
      3: return "ym";
      default: return "loc";
    endcase
  endfunction

  function automatic string output_name(input int port);
    return port == LOCAL ? "dep" : port_name(port);
  endfunction

  function automatic void report_error(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) $display("ERROR run=%s cycle=%0d %s", run_name, cycle, message);
    if (errors == ERROR_PRINT_LIMIT + 1) $display("ERROR run=%s further errors not printed", run_name);
  endfunction

  // The tag sits above every route header field, so heads carry one too.
  function automatic logic [31:0] make_tag(input int port, input int vc, input int unsigned serial);
    return {port[2:0], vc[1:0], serial[26:0]};
  endfunction

  function automatic logic [31:0] flit_tag(input logic [519:0] flit);
    return flit[TAG_MSB:TAG_LSB];
  endfunction

  function automatic int tag_port(input logic [31:0] tag);
    return int'(tag[31:29]);
  endfunction

  function automatic int tag_vc(input logic [31:0] tag);
    return int'(tag[28:27]);
  endfunction

  function automatic string flit_text(input logic [519:0] flit);
    return $sformatf("{vc %0d head %0d tail %0d poison %0d user %0d tag %08h hdr %03h payload %032h..}",
                     flit[1:0], flit[2], flit[3], flit[4], flit[7:5], flit[63:32], flit[17:8],
                     flit[519:392]);
  endfunction

endpackage
