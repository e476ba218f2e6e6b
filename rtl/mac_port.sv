// MAC side of one port's frame issue, in mac_clk.
// Descriptors and payload beats leave through output registers, and a beat of a frame
// is presented only after the MAC has accepted that frame's descriptor. A queue keeps
// the beat count of every accepted frame whose last beat has not yet been loaded. While
// the core side is in reset every queued frame is marked old, and old frames are then
// completed with filler beats, the final one carrying last and abort, before any beat
// from the refilled payload FIFO.
module mac_port
  import tss_pkg::*;
#(
  parameter int FRAMES = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_in_reset,

  // descriptor FIFO read side
  input  logic          desc_fifo_valid,
  output logic          desc_fifo_ready,
  input  frame_desc_t   desc_fifo_data,

  // payload FIFO read side
  input  logic          beat_fifo_valid,
  output logic          beat_fifo_ready,
  input  logic [128:0]  beat_fifo_data,

  // accepted descriptors, for the R_RDY counters
  output logic          desc_accept,
  output logic          desc_accept_old,
  output logic          desc_old_waiting,

  // MAC port
  output logic          mac_desc_valid,
  input  logic          mac_desc_ready,
  output logic [63:0]   mac_desc_data,
  output logic          mac_data_valid,
  input  logic          mac_data_ready,
  output logic [127:0]  mac_data,
  output logic          mac_data_last,
  output logic          mac_data_abort
);

  localparam int INDEX_W = $clog2(FRAMES);
  localparam int COUNT_W = $clog2(FRAMES + 1);

  logic                 desc_valid_q;
  frame_desc_t          desc_q;
  logic                 desc_old_q;
  logic [6:0]           frame_beats [FRAMES];
  logic [INDEX_W-1:0]   head;
  logic [INDEX_W-1:0]   tail;
  logic [COUNT_W-1:0]   frames_open;
  logic [COUNT_W-1:0]   frames_old;
  logic [6:0]           beats_loaded;
  logic                 data_valid_q;
  logic [127:0]         data_q;
  logic                 last_q;
  logic                 abort_q;

  // descriptor output register
  logic desc_load;

  assign desc_accept = desc_valid_q && mac_desc_ready;
  assign desc_accept_old = desc_accept && desc_old_q;
  assign desc_old_waiting = desc_valid_q && desc_old_q;
  assign desc_fifo_ready = (!desc_valid_q || mac_desc_ready) && (frames_open <= COUNT_W'(FRAMES - 2));
  assign desc_load = desc_fifo_valid && desc_fifo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
      desc_old_q <= 1'b0;
    end else begin
      if (desc_load) begin
        desc_valid_q <= 1'b1;
      end else if (desc_accept) begin
        desc_valid_q <= 1'b0;
      end
      if (desc_load) begin
        desc_old_q <= 1'b0;
      end else if (core_in_reset) begin
        desc_old_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_q <= desc_fifo_data;
    end
  end

  // beat counts of accepted frames
  logic       filler;
  logic       beat_load;
  logic       beat_last;
  logic       frame_done;
  logic [6:0] head_beats_m1;

  assign head_beats_m1 = frame_beats[head];
  assign filler = (frames_old != '0);
  assign beat_fifo_ready = (!data_valid_q || mac_data_ready) && !filler && (frames_open != '0);
  assign beat_load = (!data_valid_q || mac_data_ready) && (frames_open != '0) && (filler || beat_fifo_valid);
  assign beat_last = filler ? (beats_loaded == head_beats_m1) : beat_fifo_data[128];
  assign frame_done = beat_load && beat_last;

  always_ff @(posedge clk) begin
    if (desc_accept) begin
      frame_beats[tail] <= desc_q.length_m1[10:4];
    end
  end

  logic [COUNT_W-1:0] frames_open_next;

  assign frames_open_next = frames_open + COUNT_W'(desc_accept) - COUNT_W'(frame_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      frames_open <= '0;
      frames_old <= '0;
      beats_loaded <= '0;
    end else begin
      if (desc_accept) begin
        tail <= (tail == INDEX_W'(FRAMES - 1)) ? '0 : tail + 1'b1;
      end
      if (frame_done) begin
        head <= (head == INDEX_W'(FRAMES - 1)) ? '0 : head + 1'b1;
      end
      frames_open <= frames_open_next;

      // every frame open while the core side is in reset is cut
      if (core_in_reset) begin
        frames_old <= frames_open_next;
      end else begin
        frames_old <= frames_old + COUNT_W'(desc_accept_old) - COUNT_W'(frame_done && filler);
      end

      if (frame_done) begin
        beats_loaded <= '0;
      end else if (beat_load) begin
        beats_loaded <= beats_loaded + 1'b1;
      end
    end
  end

  // data output register; filler beats keep the old data bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      last_q <= 1'b0;
      abort_q <= 1'b0;
    end else if (beat_load) begin
      data_valid_q <= 1'b1;
      last_q <= beat_last;
      abort_q <= filler && beat_last;
    end else if (mac_data_ready) begin
      data_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load && !filler) begin
      data_q <= beat_fifo_data[127:0];
    end
  end

  assign mac_desc_valid = desc_valid_q;
  assign mac_desc_data = desc_q;
  assign mac_data_valid = data_valid_q;
  assign mac_data = data_q;
  assign mac_data_last = last_q;
  assign mac_data_abort = abort_q;

  // the core marks the last beat where the descriptor's count ends
  always_ff @(posedge clk) begin
    if (rst_n && beat_load && !filler) begin
      assert (beat_fifo_data[128] == (beats_loaded == head_beats_m1))
        else $error("mac_port: beat count differs from the descriptor");
    end
    if (rst_n && desc_accept) begin
      assert (frames_open != COUNT_W'(FRAMES))
        else $error("mac_port: frame count queue overflow");
    end
  end

endmodule
