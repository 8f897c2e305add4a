package mce_macro_log;

  // MACROS
  localparam int MACROS = 8;
  localparam int DLB = 0;
  localparam int AL0 = 1;
  localparam int AL1 = 2;
  localparam int AL2 = 3;
  localparam int AL3 = 4;
  localparam int PP0 = 5;
  localparam int PP1 = 6;
  localparam int RLB = 7;
  localparam int UNKNOWN = 8;

  typedef struct {
    int unsigned macro;
    int unsigned port;
    logic        write;
    int unsigned address;
    realtime     stamp;
  } access_t;

  // Each SRAM model reports its accesses here, so that the bench sees the macro pins without naming an instance
  // of the design. A macro is told by its wrapper's instance name, which RTL and netlists both keep in the path.
  access_t     accesses [$];
  int unsigned enrolled [MACROS + 1] = '{default: 0};

  function automatic logic holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int unsigned macro_of(input string path);
    string names [MACROS];
    names = '{"u_dlb", "u_al0", "u_al1", "u_al2", "u_al3", "u_pp0", "u_pp1", "u_rlb"};
    for (int m = 0; m < MACROS; m++) begin
      if (holds(path, names[m])) return m;
    end
    return UNKNOWN;
  endfunction

  function automatic string macro_name(input int unsigned macro);
    string names [MACROS + 1];
    names = '{"DLB", "AL0", "AL1", "AL2", "AL3", "PP0", "PP1", "RLB", "unknown macro"};
    return macro <= MACROS ? names[macro] : names[MACROS];
  endfunction

  function automatic void enroll(input int unsigned macro);
    enrolled[macro] = enrolled[macro] + 1;
  endfunction

  function automatic void record(input int unsigned macro, input int unsigned port, input logic write,
                                 input int unsigned address, input realtime stamp);
    access_t entry;
    entry.macro = macro;
    entry.port = port;
    entry.write = write;
    entry.address = address;
    entry.stamp = stamp;
    accesses.push_back(entry);
  endfunction

endpackage
