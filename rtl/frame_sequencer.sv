// Frame acceptance, the 24-cycle frame timer and the slot counter. After
// reset we clear all weight words and then accept frames that keep the
// 24-cycle spacing while no BIST run is pending. Every accepted frame starts a
// timer period; the timer wraps every 24 cycles on its own, swaps the bank
// roles there and asks the NCO bank for the references of the next grid point.
module frame_sequencer
  import alwar_scc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                capture,

  input  logic [255:0]        cfg_base,
  input  frame_config_t [1:0] bank_config,
  output logic                period_start,
  output logic                load_bank,
  output logic                capture_bank,
  output logic                capture_parity,

  output logic                run,
  output logic [255:0]        base_inc,
  output logic                sample_valid,
  output logic [2:0]          sample_tone,
  output logic [2:0]          sample_slot,
  output logic                sample_bank,

  output logic                sel_valid,
  output logic [2:0]          sel_channel,
  output logic [2:0]          sel_tone_slot,
  output logic                sel_parity,
  output logic [1:0]          frame_update,
  output logic [1:0]          frame_cancel,

  input  logic                bist_request,
  input  logic                bist_active,
  output logic                datapath_idle,

  output logic                clear_en,
  output logic [7:0]          clear_addr
);

  localparam int T = 2 * LANES;
  localparam int C = CHANNELS / LANES;
  localparam int PERIOD = SLOTS;
  localparam int SAMPLE_START = 14;
  localparam int IN_FLIGHT = 48;

  logic       clear_done;
  logic       init_done;
  logic [5:0] since_capture;
  logic       timer_active;
  logic [4:0] timer_count;
  logic       write_bank;
  logic       frame_parity;

  // Acceptance
  logic ready;
  logic spacing_ok;
  logic wrap;
  logic on_grid;
  logic next_write_bank;

  assign ready = init_done && !bist_request && !bist_active;
  assign spacing_ok = since_capture >= 6'(PERIOD - 1);
  assign capture = in_valid && ready && spacing_ok;
  assign wrap = timer_active && !bist_active && (timer_count == 5'(PERIOD - 1));
  assign on_grid = capture && wrap;
  assign period_start = wrap || capture;

  // Bank roles: swap at a wrap, keep at a realignment or a start from idle
  assign next_write_bank = write_bank ^ wrap;
  assign load_bank = next_write_bank;
  assign capture_bank = !next_write_bank;
  assign capture_parity = !frame_parity;

  // Weight clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_en <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (!clear_done) begin
        clear_en <= 1'b1;
        if (clear_en) begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'hff) begin
            clear_en <= 1'b0;
            clear_done <= 1'b1;
          end
        end
      end
      init_done <= clear_done;
    end
  end

  // Frame spacing and frames in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_capture <= 6'(IN_FLIGHT);
    end else if (capture) begin
      since_capture <= '0;
    end else if (since_capture != 6'(IN_FLIGHT)) begin
      since_capture <= since_capture + 6'd1;
    end
  end

  assign datapath_idle = init_done && bist_request && (since_capture == 6'(IN_FLIGHT));

  // Frame timer
  logic       next_timer_active;
  logic [4:0] next_timer_count;

  assign next_timer_active = !bist_active && (timer_active || capture);
  assign next_timer_count = period_start ? '0 : timer_count + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_active <= 1'b0;
      timer_count <= '0;
      write_bank <= 1'b0;
    end else begin
      timer_active <= next_timer_active;
      if (next_timer_active) begin
        timer_count <= next_timer_count;
        write_bank <= next_write_bank;
      end
    end
  end

  // Active base increments and NCO start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      base_inc <= '0;
    end else begin
      if (capture) begin
        run <= 1'b1;
      end
      if (period_start) begin
        base_inc <= cfg_base;
      end
    end
  end

  // Phase sample requests in cycle G + 14 + k
  logic       sample_window;
  logic [2:0] sample_offset;

  assign sample_offset = 3'(next_timer_count - 5'(SAMPLE_START));
  assign sample_window = next_timer_active
                         && (next_timer_count >= 5'(SAMPLE_START))
                         && (next_timer_count < 5'(SAMPLE_START + T));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_slot <= '0;
      sample_tone <= '0;
      sample_bank <= 1'b0;
    end else begin
      sample_valid <= sample_window;
      if (sample_window) begin
        sample_slot <= sample_offset;
        sample_tone <= slot_tone(bank_config[next_write_bank].tone_map, sample_offset);
        sample_bank <= next_write_bank;
      end
    end
  end

  // Frame parity, update and cancel flags
  // A frame off the grid is output uncancelled: its references were built
  // for the grid point, and a late frame would get the spur up to doubled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity <= 1'b0;
      frame_update <= '0;
      frame_cancel <= '0;
    end else if (capture) begin
      frame_parity <= capture_parity;
      frame_update[capture_parity] <= on_grid
                                      && bank_config[capture_bank].cancel
                                      && bank_config[capture_bank].adapt;
      frame_cancel[capture_parity] <= on_grid
                                      && bank_config[capture_bank].cancel;
    end
  end

  // Slot counter: slot s is selected in cycle s and issues in cycle s + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_channel <= '0;
      sel_tone_slot <= '0;
      sel_parity <= 1'b0;
    end else if (capture) begin
      sel_valid <= 1'b1;
      sel_channel <= '0;
      sel_tone_slot <= '0;
      sel_parity <= capture_parity;
    end else if (sel_valid) begin
      if (sel_tone_slot == 3'(T - 1)) begin
        sel_tone_slot <= '0;
        if (sel_channel == 3'(C - 1)) begin
          sel_valid <= 1'b0;
          sel_channel <= '0;
        end else begin
          sel_channel <= sel_channel + 3'd1;
        end
      end else begin
        sel_tone_slot <= sel_tone_slot + 3'd1;
      end
    end
  end

endmodule
