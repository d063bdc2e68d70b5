// Domain resets, ADC training and the clock-loss recovery sequence
//
// At power-up every domain is held until both capture clocks have run steadily and the
// processing PLL is locked. The capture domains are then released and trained with the
// ADC test pattern on, and the processing domain is released last. A capture fault or
// a confirmed clock loss first moves proc_clk to the fallback if its PLL has failed,
// lets complete events drain, then holds every domain and runs the power-up sequence
// again. Host resets of a single domain are served here too, one at a time, and a host
// reset of the processing domain drains the role and the event FIFO first, as a recovery
// does, while the processing bridge is held and the trigger logic refuses triggers.
module reset_sequencer #(
  parameter int          CLOCK_STEADY_CYCLES = 125_000,
  parameter int          RESET_HOLD_CYCLES   = 64,
  parameter int          SWITCH_CYCLES       = 4096,
  parameter int          ALIGN_TICKS         = 10,
  parameter int          SAMPLES_TICKS       = 2,
  parameter int          DRAIN_TICKS         = 2,
  parameter int          DRAIN_STABLE        = 16,
  parameter logic [12:0] PATTERN_ADDRESS     = 13'h00D,
  parameter logic [7:0]  PATTERN_ALIGN       = 8'h02,
  parameter logic [7:0]  PATTERN_NORMAL      = 8'h00
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,

  // Clock and domain status, all synchronized to clk
  input  logic        capl_present,
  input  logic        capr_present,
  input  logic        proc_present,
  input  logic        proc_locked,
  input  logic        proc_on_fallback,
  input  logic        capl_in_reset,
  input  logic        capr_in_reset,
  input  logic        proc_reset_seen,
  input  logic [2:0]  bridge_settled,
  input  logic        capl_aligned,
  input  logic        capl_align_error,
  input  logic        capr_aligned,
  input  logic        capr_align_error,
  input  logic        samples_aligned,
  input  logic        capture_fault,
  input  logic        proc_idle,
  input  logic        event_fifo_empty,
  input  logic [2:0]  host_reset,

  // Domain control
  output logic        hold_capl,
  output logic        hold_capr,
  output logic        hold_proc,
  output logic        drain_proc,
  output logic        proc_in_reset,
  output logic        clock_loss,
  output logic        proc_fallback,
  output logic        capl_align_request,
  output logic        capr_align_request,

  // ADC set-up
  output logic        spi_request,
  output logic        spi_start,
  output logic        spi_side,
  output logic [23:0] spi_command,
  input  logic        spi_busy,
  input  logic        spi_done,

  // Status
  output logic        fault_counted,
  output logic        loss_counted,
  output logic        drain_cut,
  output logic        align_failed,
  output logic        running,
  output logic [3:0]  step
);

  typedef enum logic [3:0] {
    HOLD, WAIT_CLOCKS, SWITCH_BACK, RELEASE_CAPTURE, PATTERN_ON, ALIGN, PATTERN_OFF,
    RELEASE_PROC, WAIT_SAMPLES, RUN, TO_FALLBACK, DRAIN, HOST_CAPTURE, HOST_PROC, HOST_DRAIN
  } step_t;

  // The timer is loaded with one less than its cycle count and runs down to -1, so its top bit
  // is the done flag and no wide zero test feeds the next-state logic
  localparam int LONGEST    = (CLOCK_STEADY_CYCLES > SWITCH_CYCLES) ? CLOCK_STEADY_CYCLES : SWITCH_CYCLES;
  localparam int TIMER_BITS = $clog2(LONGEST + 1) + 1;

  localparam logic [TIMER_BITS-1:0] STEADY_LOAD = TIMER_BITS'(CLOCK_STEADY_CYCLES - 1);
  localparam logic [TIMER_BITS-1:0] HOLD_LOAD   = TIMER_BITS'(RESET_HOLD_CYCLES - 1);
  localparam logic [TIMER_BITS-1:0] SWITCH_LOAD = TIMER_BITS'(SWITCH_CYCLES - 1);
  localparam logic [3:0]            ALIGN_LOAD  = 4'(ALIGN_TICKS);
  localparam logic [3:0]            SAMPLE_LOAD = 4'(SAMPLES_TICKS);
  localparam logic [3:0]            DRAIN_LOAD  = 4'(DRAIN_TICKS);

  // One-hot, because the binary next-state logic was the unit's longest path
  (* fsm_encoding = "one-hot" *)
  step_t                 state;
  logic [TIMER_BITS-1:0] timer, timer_value;
  logic                  timer_load;
  logic [3:0]            ticks;
  logic                  timer_done, ticks_done;
  logic                  target_capl, target_capr, target_proc;
  logic                  armed, fault_pending, loss_open;
  logic [2:0]            host_pending, host_serve;
  logic [1:0]            spi_pending;
  logic                  spi_waiting;
  logic                  loss;
  logic [4:0]            drain_run;
  logic                  drain_clear, drain_done;

  assign step       = state;
  assign running    = (state == RUN);
  assign timer_done = timer[TIMER_BITS-1] && !timer_load;
  assign ticks_done = (ticks == '0);

  // ADC command for the pattern steps, ADC L first. spi_request is high exactly in the
  // two pattern steps and is set with each transition into them.
  logic pattern_align;

  assign spi_side    = !spi_pending[0];
  assign spi_command = {1'b0, 2'b00, PATTERN_ADDRESS, pattern_align ? PATTERN_ALIGN : PATTERN_NORMAL};

  // Step conditions, registered a cycle ahead of their use to keep the one-hot next-state
  // logic short. Each waits on signals that were already false when its step began.
  logic training, capture_clear, proc_clear, align_error_seen, align_done;

  assign training = (state == RELEASE_CAPTURE) || (state == PATTERN_ON) || (state == ALIGN) ||
                    (state == PATTERN_OFF) || (state == RELEASE_PROC) || (state == WAIT_SAMPLES);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      capture_clear    <= 1'b0;
      proc_clear       <= 1'b0;
      align_error_seen <= 1'b0;
      align_done       <= 1'b0;
    end else begin
      capture_clear    <= !(target_capl && (hold_capl || capl_in_reset || !bridge_settled[0])) &&
                          !(target_capr && (hold_capr || capr_in_reset || !bridge_settled[1]));
      proc_clear       <= !hold_proc && !proc_reset_seen && bridge_settled[2];
      align_error_seen <= (target_capl && capl_align_error) || (target_capr && capr_align_error);
      align_done       <= (!target_capl || capl_aligned) && (!target_capr || capr_aligned);
    end
  end

  // Host resets are served from RUN, capture L first
  logic host_turn, calm, recovering;

  // The turn takes the loss and the fault latch a cycle late, to keep the confirmed loss off the
  // long step logic. The run step still gives the recovery priority in the cycle they rise, and
  // a request is only taken off the pending set when the recovery does not claim that cycle.
  assign recovering = loss || fault_pending;
  assign host_turn  = (state == RUN) && calm;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) calm <= 1'b0;
    else     calm <= !recovering;
  end

  assign host_serve[0] = host_turn && host_pending[0];
  assign host_serve[1] = host_turn && host_pending[1] && !host_pending[0];
  assign host_serve[2] = host_turn && host_pending[2] && !host_pending[1] && !host_pending[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state              <= HOLD;
      timer_load         <= 1'b0;
      ticks              <= '0;
      target_capl        <= 1'b1;
      target_capr        <= 1'b1;
      target_proc        <= 1'b1;
      hold_capl          <= 1'b1;
      hold_capr          <= 1'b1;
      hold_proc          <= 1'b1;
      drain_proc         <= 1'b0;
      proc_in_reset      <= 1'b1;
      clock_loss         <= 1'b0;
      proc_fallback      <= 1'b0;
      capl_align_request <= 1'b0;
      capr_align_request <= 1'b0;
      armed              <= 1'b0;
      fault_pending      <= 1'b0;
      loss_open          <= 1'b0;
      host_pending       <= '0;
      spi_pending        <= '0;
      spi_waiting        <= 1'b0;
      spi_start          <= 1'b0;
      spi_request        <= 1'b0;
      pattern_align      <= 1'b0;
      fault_counted      <= 1'b0;
      loss_counted       <= 1'b0;
      drain_cut          <= 1'b0;
      align_failed       <= 1'b0;
    end else begin
      timer_load    <= 1'b0;
      if (tick && !ticks_done) ticks <= ticks - 1'b1;
      spi_start     <= 1'b0;
      fault_counted <= 1'b0;
      loss_counted  <= 1'b0;
      drain_cut     <= 1'b0;
      host_pending  <= (host_pending | host_reset) & ~(host_serve & {3{!recovering}});

      // Capture fault latch, counted once per fault. It stays armed through the recovery's
      // drain, so a fault that follows the loss which started the recovery is counted too.
      if (armed && capture_fault) begin
        armed         <= 1'b0;
        fault_pending <= 1'b1;
        fault_counted <= 1'b1;
      end

      // A loss confirmed after a fault started the recovery, counted until the clocks are steady
      if (loss_open && loss) begin
        loss_open    <= 1'b0;
        loss_counted <= 1'b1;
      end

      // Pattern writes, one per targeted ADC
      if (spi_request && spi_pending != '0 && !spi_busy && !spi_waiting) begin
        spi_start   <= 1'b1;
        spi_waiting <= 1'b1;
      end
      if (spi_done && spi_waiting) begin
        spi_waiting <= 1'b0;
        if (spi_pending[0]) spi_pending[0] <= 1'b0;
        else                spi_pending[1] <= 1'b0;
      end

      case (state)
        // Every domain held, a full sequence follows
        HOLD: begin
          hold_capl          <= 1'b1;
          hold_capr          <= 1'b1;
          hold_proc          <= 1'b1;
          proc_in_reset      <= 1'b1;
          capl_align_request <= 1'b0;
          capr_align_request <= 1'b0;
          armed              <= 1'b0;
          fault_pending      <= 1'b0;
          host_pending       <= '0;
          target_capl        <= 1'b1;
          target_capr        <= 1'b1;
          target_proc        <= 1'b1;
          if (timer_done) begin
            timer_load <= 1'b1;
            state <= WAIT_CLOCKS;
          end
        end

        WAIT_CLOCKS: begin
          host_pending <= '0;
          if (!capl_present || !capr_present || !proc_locked) begin
            timer_load <= 1'b1;
          end else if (timer_done) begin
            loss_open  <= 1'b0;
            timer_load <= 1'b1;
            state <= SWITCH_BACK;
          end
        end

        SWITCH_BACK: begin
          proc_fallback <= 1'b0;
          if (!proc_fallback && !proc_on_fallback) begin
            state <= RELEASE_CAPTURE;
          end else if (timer_done) begin
            timer_load <= 1'b1;
            state <= HOLD;
          end
        end

        RELEASE_CAPTURE: begin
          if (target_capl) hold_capl <= 1'b0;
          if (target_capr) hold_capr <= 1'b0;
          if (capture_clear) begin
            spi_pending   <= {target_capr, target_capl};
            spi_request   <= 1'b1;
            pattern_align <= 1'b1;
            state         <= PATTERN_ON;
          end
        end

        PATTERN_ON: begin
          if (spi_pending == '0 && !spi_waiting) begin
            spi_request <= 1'b0;
            ticks       <= ALIGN_LOAD;
            state       <= ALIGN;
          end
        end

        ALIGN: begin
          if (target_capl) capl_align_request <= 1'b1;
          if (target_capr) capr_align_request <= 1'b1;
          if (align_error_seen || ticks_done) begin
            align_failed <= 1'b1;
            timer_load   <= 1'b1;
            state        <= HOLD;
          end else if (align_done) begin
            align_failed  <= 1'b0;
            spi_pending   <= {target_capr, target_capl};
            spi_request   <= 1'b1;
            pattern_align <= 1'b0;
            state         <= PATTERN_OFF;
          end
        end

        PATTERN_OFF: begin
          if (spi_pending == '0 && !spi_waiting) begin
            spi_request <= 1'b0;
            if (target_proc) state <= RELEASE_PROC;
            else             state <= RUN;
          end
        end

        RELEASE_PROC: begin
          hold_proc  <= 1'b0;
          drain_proc <= 1'b0;
          if (proc_clear) begin
            proc_in_reset <= 1'b0;
            clock_loss    <= 1'b0;
            ticks         <= SAMPLE_LOAD;
            state         <= WAIT_SAMPLES;
          end
        end

        WAIT_SAMPLES: begin
          if (samples_aligned && !capture_fault) begin
            armed <= 1'b1;
            state <= RUN;
          end else if (ticks_done) begin
            fault_pending <= 1'b1;
            fault_counted <= 1'b1;
            state         <= RUN;
          end
        end

        RUN: begin
          target_capl <= 1'b0;
          target_capr <= 1'b0;
          target_proc <= 1'b0;
          timer_load  <= 1'b1;
          if (loss || fault_pending) begin
            loss_counted <= loss;
            loss_open    <= !loss;
            if ((!proc_locked || !proc_present) && !proc_on_fallback) proc_fallback <= 1'b1;
            timer_load <= 1'b1;
            state <= TO_FALLBACK;
          end else if (host_serve[1:0] != '0) begin
            target_capl <= host_serve[0];
            target_capr <= host_serve[1];
            state       <= HOST_CAPTURE;
          end else if (host_serve[2]) begin
            target_proc <= 1'b1;
            drain_proc  <= 1'b1;
            ticks       <= DRAIN_LOAD;
            state       <= HOST_DRAIN;
          end
        end

        // Recovery: keep proc_clk running, drain, then hold everything
        TO_FALLBACK: begin
          fault_pending <= 1'b0;
          if (!proc_fallback || proc_on_fallback || timer_done) begin
            ticks <= DRAIN_LOAD;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          fault_pending <= 1'b0;
          if (drain_done || ticks_done) begin
            drain_cut  <= !drain_done;
            clock_loss <= 1'b1;
            timer_load <= 1'b1;
            state      <= HOLD;
          end
        end

        HOST_CAPTURE: begin
          if (target_capl) begin
            hold_capl          <= 1'b1;
            capl_align_request <= 1'b0;
          end
          if (target_capr) begin
            hold_capr          <= 1'b1;
            capr_align_request <= 1'b0;
          end
          if (timer_done) state <= RELEASE_CAPTURE;
        end

        // Host reset of the processing domain: the recovery's drain, then the hold. A loss or
        // fault meanwhile takes the recovery instead, which holds every domain anyway.
        HOST_DRAIN: begin
          timer_load <= 1'b1;
          if (loss || fault_pending) begin
            loss_counted <= loss;
            loss_open    <= !loss;
            if ((!proc_locked || !proc_present) && !proc_on_fallback) proc_fallback <= 1'b1;
            timer_load <= 1'b1;
            state <= TO_FALLBACK;
          end else if (drain_done || ticks_done) begin
            drain_cut <= !drain_done;
            state     <= HOST_PROC;
          end
        end

        HOST_PROC: begin
          hold_proc     <= 1'b1;
          proc_in_reset <= 1'b1;
          armed         <= 1'b0;
          if (timer_done) state <= RELEASE_PROC;
        end

        default: state <= HOLD;
      endcase

      // A clock lost during training restarts the whole sequence
      if (loss && training) begin
        hold_capl     <= 1'b1;
        hold_capr     <= 1'b1;
        hold_proc     <= 1'b1;
        proc_in_reset <= 1'b1;
        clock_loss    <= 1'b1;
        spi_request   <= 1'b0;
        loss_counted  <= 1'b1;
        timer_load    <= 1'b1;
        state         <= HOLD;
      end
    end
  end

  // Timer. The state logic only asks for a load, and the load lands a cycle later with the
  // value of the step it led to, one less to make up for the cycle. The step's decisions and
  // the 18-bit load multiplexer then no longer share a cycle, and every interval is as long as
  // before, because timer_done stays low while a load is pending.
  always_comb begin
    if (state == WAIT_CLOCKS)                              timer_value = STEADY_LOAD - 1'b1;
    else if (state == SWITCH_BACK || state == TO_FALLBACK) timer_value = SWITCH_LOAD - 1'b1;
    else                                                   timer_value = HOLD_LOAD - 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                          timer <= HOLD_LOAD;
    else if (timer_load)              timer <= timer_value;
    else if (!timer[TIMER_BITS-1])    timer <= timer - 1'b1;
  end

  // Confirmed clock loss, registered to keep it off the state logic's critical path
  always_ff @(posedge clk or posedge rst) begin
    if (rst) loss <= 1'b0;
    else     loss <= !capl_present || !capr_present || !proc_locked || (!proc_present && !proc_on_fallback);
  end

  // The drain condition must hold for DRAIN_STABLE cycles in a row, because the last event
  // words reach the FIFO's read side a few cycles after proc_idle is seen. The condition is
  // registered before it is counted, to keep the FIFO's level logic off the next-state logic.
  // The extra cycle only moves the whole run later, and the run still has to last
  // DRAIN_STABLE cycles, so a late word still breaks it.
  logic draining;

  assign draining = (state == DRAIN) || (state == HOST_DRAIN);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_clear <= 1'b0;
      drain_run   <= '0;
      drain_done  <= 1'b0;
    end else begin
      drain_clear <= proc_idle && event_fifo_empty;
      if (!draining || !drain_clear) begin
        drain_run  <= '0;
        drain_done <= 1'b0;
      end else if (!drain_done) begin
        drain_run  <= drain_run + 1'b1;
        drain_done <= (drain_run == 5'(DRAIN_STABLE - 1));
      end
    end
  end

endmodule
