// Functions of the hub unit bench
package hub_bench_pkg;

  // Word k of set count on track t
  function automatic logic [63:0] word_pattern(int track, int count, int word);
    logic [15:0] c;
    c = 16'(count);
    return {8'(track), c, 8'(word), c ^ 16'hA5C3, 8'(track * 37 + word), 8'h5A};
  endfunction

endpackage
