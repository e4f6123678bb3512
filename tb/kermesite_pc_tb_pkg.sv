package kermesite_pc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  // Every check reports through here, so the run ends at the first mismatch.
  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // LINE READING
  function automatic bit comment_or_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 0;
    end
    return 1;
  endfunction

  function automatic int open_case_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      bench_fail($sformatf("cannot open %s", path));
    return fd;
  endfunction

  // The close sits inside a condition so that it never ends a generated C++ function. Verilator writes $fclose and
  // the closing brace on one line, and the sign-off build loses the declarations after such a function when it moves
  // a long process to a file of its own.
  function automatic void close_case_file(int fd);
    if (fd != 0)
      $fclose(fd);
  endfunction

endpackage
