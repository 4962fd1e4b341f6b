// ==========================================================================
// lane_store.sv : lane 0 against its store_q mutant
// ==========================================================================

`define REFERENCE_LANE cid_lane
`define CANDIDATE_LANE cid_lane_mutant

`include "lane_miter.svh"
