// ============================================================================
// lsq_store_data.sv   Store-data macros, forwarding read and drain data
// ============================================================================
module lsq_store_data
  import shehnai_pkg::*;
#(
  parameter int LQ_DEPTH = 51
)
(
  input  logic                              clk,
  input  logic                              rst,

  // Store pipe write (store stage 1 of the store queue)
  input  logic [ST_PIPES-1:0]               st1_write,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]      st1_sq_idx,
  input  logic [ST_PIPES*DATA_W-1:0]        st1_data,

  // Forwarding read request (load stage 3 of the store queue)
  input  logic [LD_PIPES-1:0]               fwd3_valid,
  input  logic [LD_PIPES-1:0]               fwd3_hit,
  input  logic [LD_PIPES-1:0]               fwd3_replay,
  input  logic [LD_PIPES*SQ_IDX_W-1:0]      fwd3_idx,
  input  logic [LD_PIPES-1:0]               fwd3_pipe,
  input  logic [LD_PIPES*MASK_W-1:0]        fwd3_mask,
  input  logic [LD_PIPES*MASK_W-1:0]        fwd3_parity,

  // Forwarded data parity error, to the store queue
  output logic [LD_PIPES-1:0]               fwd_err_valid,
  output logic [LD_PIPES*SQ_IDX_W-1:0]      fwd_err_idx,

  // Load pipe result
  output logic [LD_PIPES-1:0]               ld_fwd_valid,
  output logic [LD_PIPES-1:0]               ld_fwd_hit,
  output logic [LD_PIPES-1:0]               ld_fwd_replay,
  output logic [LD_PIPES*DATA_W-1:0]        ld_fwd_data,

  // Drain read (issue from the store queue, data check back to it)
  input  logic [ST_PIPES-1:0]               drain_issue,
  input  logic [ST_PIPES*SQ_IDX_W-1:0]      drain_idx,
  input  logic [ST_PIPES-1:0]               drain_pipe,
  input  logic [ST_PIPES*MASK_W-1:0]        drain1_parity,
  output logic [ST_PIPES-1:0]               drain1_data_err,
  input  logic [ST_PIPES-1:0]               drain_load,
  output logic [ST_PIPES*DATA_W-1:0]        st_drain_data,

  // BIST, macro 3s+l for store pipe s and load pipe l
  input  logic                              bist_active,
  input  logic                              bist_write,
  input  logic                              bist_read,
  input  logic [6:0]                        bist_addr,
  input  logic                              bist_data,
  input  logic                              bist_compare,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic [ST_PIPES*LD_PIPES-1:0]      bist_fail
);

  localparam int MACROS = ST_PIPES * LD_PIPES;

  function automatic logic [MASK_W-1:0] data_parity(input logic [DATA_W-1:0] data);
    for (int b = 0; b < MASK_W; b++) begin
      data_parity[b] = ^data[8*b +: 8];
    end
  endfunction

  function automatic logic [LD_PIPES-1:0] drain_choice(input logic [LD_PIPES-1:0] left, input logic [LD_PIPES-1:0] busy);
    logic [LD_PIPES-1:0] free;
    free = left & ~busy;
    drain_choice = '0;
    if (free[0]) begin
      drain_choice[0] = 1'b1;
    end else if (free[1]) begin
      drain_choice[1] = 1'b1;
    end else if (free[2]) begin
      drain_choice[2] = 1'b1;
    end else if (left[2]) begin
      drain_choice[2] = 1'b1;
    end else begin
      drain_choice[1] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Read arbitration: load stage 3 and drain issue
  // ==========================================================================
  // Macro 3s+l holds store pipe s's data for load pipe l. A drain takes the
  // lowest free macro of its store pipe. If a forwarding load holds every
  // one, the drain takes the highest one left and that load replays.
  logic [LD_PIPES-1:0]  wanted [ST_PIPES];
  logic [LD_PIPES-1:0]  drain_left;
  logic [LD_PIPES-1:0]  drain_takes [2];
  logic [LD_PIPES-1:0]  stolen;
  logic [MACROS-1:0]    read_enable;
  logic [SQ_IDX_W-1:0]  read_addr [MACROS];
  logic [DATA_W-1:0]    read_data [MACROS];

  always_comb begin
    for (int s = 0; s < ST_PIPES; s++) begin
      for (int l = 0; l < LD_PIPES; l++) begin
        wanted[s][l] = fwd3_hit[l] && int'(fwd3_pipe[l]) == s;
      end
    end
    drain_takes[0] = drain_issue[0] ? drain_choice('1, wanted[drain_pipe[0]]) : '0;
    drain_left = (drain_pipe[1] == drain_pipe[0]) ? ~drain_takes[0] : '1;
    drain_takes[1] = drain_issue[1] ? drain_choice(drain_left, wanted[drain_pipe[1]]) : '0;
    for (int l = 0; l < LD_PIPES; l++) begin
      stolen[l] = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (drain_takes[d][l] && drain_pipe[d] == fwd3_pipe[l] && fwd3_hit[l]) begin
          stolen[l] = 1'b1;
        end
      end
    end
    for (int s = 0; s < ST_PIPES; s++) begin
      for (int l = 0; l < LD_PIPES; l++) begin
        read_enable[LD_PIPES*s+l] = wanted[s][l];
        read_addr[LD_PIPES*s+l] = fwd3_idx[SQ_IDX_W*l +: SQ_IDX_W];
        for (int d = 0; d < 2; d++) begin
          if (drain_takes[d][l] && int'(drain_pipe[d]) == s) begin
            read_enable[LD_PIPES*s+l] = 1'b1;
            read_addr[LD_PIPES*s+l] = drain_idx[SQ_IDX_W*d +: SQ_IDX_W];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  for (genvar s = 0; s < ST_PIPES; s++) begin : g_store_pipe
    for (genvar l = 0; l < LD_PIPES; l++) begin : g_load_pipe
      ram_store_data u_ram (
        .clk          (clk),
        .rst          (rst),
        .ren          (read_enable[LD_PIPES*s+l]),
        .raddr        (read_addr[LD_PIPES*s+l]),
        .rdata        (read_data[LD_PIPES*s+l]),
        .wen          (st1_write[s]),
        .waddr        (st1_sq_idx[SQ_IDX_W*s +: SQ_IDX_W]),
        .wdata        (st1_data[DATA_W*s +: DATA_W]),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[LD_PIPES*s+l])
      );
    end
  end

  // ==========================================================================
  // Load stage 4: macro read
  // ==========================================================================
  logic [LD_PIPES-1:0]  fwd4_valid_q;
  logic [LD_PIPES-1:0]  fwd4_hit_q;
  logic [LD_PIPES-1:0]  fwd4_replay_q;
  logic [LD_PIPES-1:0]  fwd4_pipe_q;
  logic [MASK_W-1:0]    fwd4_mask_q [LD_PIPES];
  logic [MASK_W-1:0]    fwd4_parity_q [LD_PIPES];
  logic [SQ_IDX_W-1:0]  fwd4_idx_q [LD_PIPES];
  logic [1:0]           drain_macro_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd4_valid_q <= '0;
      fwd4_hit_q <= '0;
      fwd4_replay_q <= '0;
    end else begin
      fwd4_valid_q <= fwd3_valid;
      fwd4_hit_q <= fwd3_hit & ~stolen;
      fwd4_replay_q <= fwd3_replay | stolen;
    end
    fwd4_pipe_q <= fwd3_pipe;
    for (int l = 0; l < LD_PIPES; l++) begin
      fwd4_mask_q[l] <= fwd3_mask[MASK_W*l +: MASK_W];
      fwd4_parity_q[l] <= fwd3_parity[MASK_W*l +: MASK_W];
      fwd4_idx_q[l] <= fwd3_idx[SQ_IDX_W*l +: SQ_IDX_W];
    end
    for (int d = 0; d < 2; d++) begin
      drain_macro_q[d] <= drain_takes[d][0] ? 2'd0 : (drain_takes[d][1] ? 2'd1 : 2'd2);
    end
  end

  logic [1:0]           drain_pipe_q;

  always_ff @(posedge clk) begin
    drain_pipe_q <= drain_pipe;
  end

  // Drain data, checked against the store's parity before it may leave
  logic [DATA_W-1:0]    drain_data [2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      drain_data[d] = read_data[LD_PIPES*int'(drain_pipe_q[d]) + int'(drain_macro_q[d])];
      drain1_data_err[d] = data_parity(drain_data[d]) != drain1_parity[MASK_W*d +: MASK_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_drain_data <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (drain_load[d]) begin
          st_drain_data[DATA_W*d +: DATA_W] <= drain_data[d];
        end
      end
    end
  end

  // ==========================================================================
  // Load stage 5: data register
  // ==========================================================================
  logic [LD_PIPES-1:0]  fwd5_valid_q;
  logic [LD_PIPES-1:0]  fwd5_hit_q;
  logic [LD_PIPES-1:0]  fwd5_replay_q;
  logic [MASK_W-1:0]    fwd5_mask_q [LD_PIPES];
  logic [MASK_W-1:0]    fwd5_parity_q [LD_PIPES];
  logic [SQ_IDX_W-1:0]  fwd5_idx_q [LD_PIPES];
  logic [DATA_W-1:0]    fwd5_data_q [LD_PIPES];

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd5_valid_q <= '0;
      fwd5_hit_q <= '0;
      fwd5_replay_q <= '0;
    end else begin
      fwd5_valid_q <= fwd4_valid_q;
      fwd5_hit_q <= fwd4_hit_q;
      fwd5_replay_q <= fwd4_replay_q;
    end
    for (int l = 0; l < LD_PIPES; l++) begin
      fwd5_mask_q[l] <= fwd4_mask_q[l];
      fwd5_parity_q[l] <= fwd4_parity_q[l];
      fwd5_idx_q[l] <= fwd4_idx_q[l];
      fwd5_data_q[l] <= read_data[LD_PIPES*int'(fwd4_pipe_q[l]) + l];
    end
  end

  // ==========================================================================
  // Load stage 6: byte merge and result
  // ==========================================================================
  // Bytes outside the load's mask read zero, and so does the whole word
  // unless the load hits.
  logic [LD_PIPES-1:0]  parity_error;

  always_comb begin
    for (int l = 0; l < LD_PIPES; l++) begin
      parity_error[l] = fwd5_hit_q[l] && data_parity(fwd5_data_q[l]) != fwd5_parity_q[l];
      fwd_err_valid[l] = parity_error[l];
      fwd_err_idx[SQ_IDX_W*l +: SQ_IDX_W] = fwd5_idx_q[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_fwd_valid <= '0;
      ld_fwd_hit <= '0;
      ld_fwd_replay <= '0;
      ld_fwd_data <= '0;
    end else begin
      ld_fwd_valid <= fwd5_valid_q;
      ld_fwd_hit <= fwd5_hit_q & ~parity_error;
      ld_fwd_replay <= fwd5_replay_q | parity_error;
      for (int l = 0; l < LD_PIPES; l++) begin
        for (int b = 0; b < MASK_W; b++) begin
          ld_fwd_data[DATA_W*l + 8*b +: 8] <= (fwd5_hit_q[l] && !parity_error[l] && fwd5_mask_q[l][b]) ? fwd5_data_q[l][8*b +: 8] : 8'h00;
        end
      end
    end
  end

endmodule
