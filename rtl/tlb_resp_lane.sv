// Result select, address merge and permission check for one lane.
module tlb_resp_lane
  import tlb_pkg::*;
(
  input  logic                                   lane_valid,
  input  logic [1:0]                             port,
  input  logic [OFFSET_BITS-1:0]                 offset,
  input  logic                                   write,
  input  logic [PORTS-1:0]                       port_hit,
  input  logic [PORTS-1:0][RESULT_DATA_BITS-1:0] port_data,
  output logic                                   hit,
  output logic                                   fault,
  output logic [PA_BITS-1:0]                     paddr,
  output logic [ATTR_BITS-1:0]                   attr
);

  logic [RESULT_DATA_BITS-1:0] data;
  logic [PPN_BITS-1:0]         ppn;
  logic [8:0]                  offset_mask;

  // PORT SELECT
  assign data = port_data[port];
  assign hit = lane_valid & port_hit[port];

  // ADDRESS MERGE
  assign offset_mask = size_mask(data[36:35]);
  assign ppn = {data[27:9], data[8:0] | (offset[20:12] & offset_mask)};
  assign paddr = hit ? {ppn, offset[11:0]} : '0;
  assign attr = hit ? data[34:32] : '0;

  // PERMISSION CHECK
  assign fault = hit & (!data[28] | (write & !data[29]));

endmodule
