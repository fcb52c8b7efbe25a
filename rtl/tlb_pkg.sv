// Sizes, page-size table and set hash shared by the banks and the response.
package tlb_pkg;

  // SIZES
  localparam int WAYS = 8;
  localparam int WAY_BITS = 3;
  localparam int SETS = 32;
  localparam int SET_BITS = 5;
  localparam int LANES = 32;
  localparam int PORTS = 4;
  localparam int VA_BITS = 48;
  localparam int VPN_BITS = 36;
  localparam int PPN_BITS = 28;
  localparam int PA_BITS = 40;
  localparam int ASID_BITS = 7;
  localparam int TAG_BITS = 6;
  localparam int KEY_BITS = 40;
  localparam int OFFSET_BITS = 21;
  localparam int PERM_BITS = 4;
  localparam int ATTR_BITS = 3;
  localparam int QUEUE_DEPTH = 8;
  localparam int WORD_BITS = 46;
  localparam int TAG_WORD_BITS = 39;
  localparam int DATA_WORD_BITS = 35;
  localparam int RESULT_DATA_BITS = 37;

  // PAGE SIZES
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M = 2'd2;

  // Fill size codes 2 and 3 both mean 2 MB.
  function automatic logic [1:0] size_code(input logic [1:0] size);
    return size[1] ? SIZE_2M : size;
  endfunction

  // Offset mask in units of 4 KB pages
  function automatic logic [8:0] size_mask(input logic [1:0] size);
    case (size)
      SIZE_64K: return 9'h00f;
      SIZE_2M: return 9'h1ff;
      default: return 9'h000;
    endcase
  endfunction

  // Page number at a size, from a 4 KB page number
  function automatic logic [VPN_BITS-1:0] page_number(input logic [VPN_BITS-1:0] vpn, input logic [1:0] size);
    case (size)
      SIZE_64K: return {4'd0, vpn[VPN_BITS-1:4]};
      SIZE_2M: return {9'd0, vpn[VPN_BITS-1:9]};
      default: return vpn;
    endcase
  endfunction

  // Largest enabled size not above the given one; 4 KB is always enabled.
  function automatic logic [1:0] enabled_size(input logic [1:0] size, input logic [2:0] enables);
    logic [1:0] result;
    result = size;
    if (result == SIZE_2M && !enables[2])
      result = SIZE_64K;
    if (result == SIZE_64K && !enables[1])
      result = SIZE_4K;
    return result;
  endfunction

  // Way size table: way w at index i looks at PATTERN[(w + 2i) mod 8].
  function automatic logic [1:0] pattern_size(input int position);
    case (position % 8)
      4, 5: return SIZE_64K;
      6, 7: return SIZE_2M;
      default: return SIZE_4K;
    endcase
  endfunction

  function automatic logic [1:0] way_size(input int way, input logic [1:0] index, input logic [2:0] enables);
    logic [1:0] size;
    size = SIZE_4K;
    for (int i = 0; i < 4; i++)
      if (index == 2'(i))
        size = pattern_size(way + 2 * i);
    return enabled_size(size, enables);
  endfunction

  // Set index: a scatter fold of the page number that differs for each way, XORed with five key bits.
  function automatic logic [SET_BITS-1:0] set_hash(input int way, input logic [VPN_BITS-1:0] page,
                                                   input logic [KEY_BITS-1:0] key);
    logic [SET_BITS-1:0] set;
    set = key[SET_BITS*way +: SET_BITS];
    for (int j = 0; j < VPN_BITS; j++)
      set[(((j + 1) * (way + 2)) % 37) % 5] ^= page[j];
    return set;
  endfunction

endpackage
