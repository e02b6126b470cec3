// Shared types and sizes of the ALWAR-SCC datapath
package alwar_scc_pkg;

  localparam int CHANNELS = 12;
  localparam int SLOTS = 24;
  localparam int CONFIG_BITS = 297;

  // Frame part of the configuration image, bits 40:0 in ring order
  typedef struct packed {
    logic [17:0] tone_map;
    logic [5:0]  ki;
    logic [5:0]  kp;
    logic [3:0]  leak;
    logic [3:0]  step;
    logic        loop;
    logic        adapt;
    logic        cancel;
  } frame_config_t;

  localparam int FRAME_CONFIG_BITS = $bits(frame_config_t);

  // NCO tone of a tone slot; slots 6 and 7 do not exist
  function automatic logic [2:0] slot_tone(input logic [17:0] tone_map, input logic [2:0] slot);
    logic [2:0] tone;
    tone = '0;
    for (int k = 0; k < 6; k++) begin
      if (slot == 3'(k)) begin
        tone = tone_map[3*k +: 3];
      end
    end
    return tone;
  endfunction

endpackage
