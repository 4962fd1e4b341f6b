// ==========================================================================
// lane_release.sv : lane 0 of release 1.1 against the current lane 0
// ==========================================================================

`define REFERENCE_LANE cid_lane_release
`define CANDIDATE_LANE cid_lane

`include "lane_miter.svh"
