// =============================================================================
// secded_pkg.sv : SECDED code sizes and bit positions
// =============================================================================

package secded_pkg;

  // Check bits r of an extended Hamming code: smallest r with 2^r >= k + r + 1
  function automatic int secded_check_w(int data_w);
    int r;
    r = 1;
    while ((1 << r) < data_w + r + 1)
      r++;
    return r;
  endfunction

  // Codeword width: data, check bits and the overall parity bit
  function automatic int secded_code_w(int data_w);
    return data_w + secded_check_w(data_w) + 1;
  endfunction

  // Hamming position of data bit i: the i-th position that is not a power of two
  function automatic int secded_data_pos(int i);
    int position;
    position = i + 1;
    for (int j = 0; j < 31 && (1 << j) <= position; j++)
      position++;
    return position;
  endfunction

  // Data bits covered by check bit j, for data widths up to 256
  function automatic logic [255:0] secded_cover(int data_w, int j);
    logic [255:0] mask;
    mask = '0;
    for (int i = 0; i < data_w; i++)
      mask[i] = ((secded_data_pos(i) >> j) & 1) != 0;
    return mask;
  endfunction

endpackage
