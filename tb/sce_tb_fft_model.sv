module sce_tb_fft_model (
  input  logic        clk_core,
  input  logic [11:0] fft_smp_i,
  input  logic [11:0] fft_smp_q,
  input  logic        fft_smp_valid,
  input  logic        fft_smp_start,
  output logic [16:0] fft_car_i,
  output logic [16:0] fft_car_q,
  output logic        fft_car_valid,
  output logic        fft_car_first,
  output logic        fft_car_last
);
  timeunit 1ns;
  timeprecision 1fs;

  localparam int QUEUE_DEPTH = 1 << 16;
  localparam int SYMBOL_GAP = 64;
  localparam real PI = 3.14159265358979323846;

  int          errors;
  int          cycle;

  // configuration from the run
  bit          transform_enable;
  int          fft_size;
  int          last_carrier;
  int          latency;
  int          slot_phase;
  bit          rotate_phase;
  real         gain;
  bit          allow_incomplete;

  // window capture
  bit          collecting;
  int          window_count;
  int          smp_since_start;
  int          windows_started;
  int          windows_done;
  int          windows_dropped;
  real         data_re [4096];
  real         data_im [4096];
  real         twiddle_re [2048];
  real         twiddle_im [2048];
  int          twiddle_size;

  // carrier queue
  logic [35:0] queue_word    [QUEUE_DEPTH];
  int          queue_release [QUEUE_DEPTH];
  int          queue_phase   [QUEUE_DEPTH];
  int          queue_head;
  int          queue_tail;
  int          symbols_queued;
  int          carriers_sent;
  int          symbols_sent;
  int          last_drive_cycle;
  int          last_valid_cycle;
  int          last_end_cycle;

  initial begin
    errors = 0;
    cycle = 0;
    transform_enable = 1'b0;
    fft_size = 2048;
    last_carrier = 1704;
    latency = 64;
    slot_phase = 0;
    rotate_phase = 1'b0;
    gain = 8.0;
    allow_incomplete = 1'b0;
    collecting = 1'b0;
    window_count = 0;
    smp_since_start = 0;
    windows_started = 0;
    windows_done = 0;
    windows_dropped = 0;
    twiddle_size = 0;
    queue_head = 0;
    queue_tail = 0;
    symbols_queued = 0;
    carriers_sent = 0;
    symbols_sent = 0;
    last_drive_cycle = -100;
    last_valid_cycle = -100;
    last_end_cycle = -1000;
    fft_car_i = '0;
    fft_car_q = '0;
    fft_car_valid = 1'b0;
    fft_car_first = 1'b0;
    fft_car_last = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f us: fft model: %s", $realtime / 1000.0, text);
  endfunction

  function automatic bit queue_empty();
    return queue_head == queue_tail;
  endfunction

  function automatic void push(input logic [35:0] word, input int release_cycle, input int phase);
    if (queue_tail - queue_head >= QUEUE_DEPTH) begin
      fail("carrier queue full");
      return;
    end
    queue_word[queue_tail % QUEUE_DEPTH] = word;
    queue_release[queue_tail % QUEUE_DEPTH] = release_cycle;
    queue_phase[queue_tail % QUEUE_DEPTH] = phase;
    queue_tail++;
  endfunction

  function automatic logic [16:0] saturate17(input real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 65535) rounded = 65535;
    if (rounded < -65536) rounded = -65536;
    return 17'(rounded);
  endfunction

  function automatic int next_phase();
    int phase;
    phase = slot_phase;
    if (rotate_phase) slot_phase = (slot_phase + 1) % 4;
    return phase;
  endfunction

  // radix-2 transform in place, forward sign
  function automatic void transform(input int n);
    int i;
    int j;
    int k;
    int len;
    int half;
    int step;
    int a;
    int b;
    real tr;
    real ti;
    real wr;
    real wi;

    if (twiddle_size != n) begin
      for (k = 0; k < n / 2; k++) begin
        twiddle_re[k] = $cos(2.0 * PI * k / n);
        twiddle_im[k] = -$sin(2.0 * PI * k / n);
      end
      twiddle_size = n;
    end

    j = 0;
    for (i = 0; i < n - 1; i++) begin
      if (i < j) begin
        tr = data_re[i];
        ti = data_im[i];
        data_re[i] = data_re[j];
        data_im[i] = data_im[j];
        data_re[j] = tr;
        data_im[j] = ti;
      end
      k = n >> 1;
      while (k <= j) begin
        j -= k;
        k >>= 1;
      end
      j += k;
    end

    for (len = 2; len <= n; len <<= 1) begin
      half = len / 2;
      step = n / len;
      for (i = 0; i < n; i += len) begin
        for (k = 0; k < half; k++) begin
          a = i + k;
          b = a + half;
          wr = twiddle_re[k * step];
          wi = twiddle_im[k * step];
          tr = data_re[b] * wr - data_im[b] * wi;
          ti = data_re[b] * wi + data_im[b] * wr;
          data_re[b] = data_re[a] - tr;
          data_im[b] = data_im[a] - ti;
          data_re[a] = data_re[a] + tr;
          data_im[a] = data_im[a] + ti;
        end
      end
    end
  endfunction

  // active carriers, Kmax/2 at zero frequency
  function automatic void queue_transform();
    int k;
    int bin;
    int phase;
    int release_cycle;
    real scale;
    logic [35:0] word;

    transform(fft_size);
    scale = gain / $sqrt(real'(fft_size));
    phase = next_phase();
    release_cycle = cycle + latency;
    for (k = 0; k <= last_carrier; k++) begin
      bin = (k - last_carrier / 2 + fft_size) % fft_size;
      word[35] = (k == 0);
      word[34] = (k == last_carrier);
      word[33:17] = saturate17(data_re[bin] * scale);
      word[16:0] = saturate17(data_im[bin] * scale);
      push(word, release_cycle, phase);
    end
    symbols_queued++;
  endfunction

  function automatic void flush_queue();
    queue_head = queue_tail;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
  end

  // window capture
  // The resets act at 0.5 ns, and a random start can give a clock edge at time 0.
  always @(negedge clk_core) begin
    if (fft_car_valid && $realtime > 0.5) begin
      if (cycle - last_valid_cycle < 4) begin
        fail($sformatf("fft_car_valid %0d cycles after the previous one", cycle - last_valid_cycle));
      end
      last_valid_cycle = cycle;
      if (fft_car_first && cycle - last_end_cycle < SYMBOL_GAP) begin
        fail($sformatf("fft_car_first %0d cycles after the previous fft_car_last, at least %0d", cycle - last_end_cycle,
                       SYMBOL_GAP));
      end
      if (fft_car_last) last_end_cycle = cycle;
    end

    if (fft_smp_valid && $realtime > 0.5) begin
      if (fft_smp_start) begin
        if (collecting) begin
          windows_dropped++;
          if (!allow_incomplete) begin
            fail($sformatf("window restarted after %0d of %0d samples", window_count, fft_size));
          end
        end
        collecting = 1'b1;
        window_count = 0;
        smp_since_start = 0;
        windows_started++;
      end
      smp_since_start++;
      if (collecting) begin
        data_re[window_count] = real'($signed(fft_smp_i));
        data_im[window_count] = real'($signed(fft_smp_q));
        window_count++;
        if (window_count == fft_size) begin
          collecting = 1'b0;
          windows_done++;
          if (transform_enable) queue_transform();
        end
      end
    end
  end

  // carrier output
  always @(posedge clk_core) begin
    logic [35:0] word;
    int index;

    fft_car_valid <= 1'b0;
    if (!queue_empty()) begin
      index = queue_head % QUEUE_DEPTH;
      if (cycle >= queue_release[index] && ((cycle + 1) % 4) == queue_phase[index] && cycle - last_drive_cycle >= 4) begin
        word = queue_word[index];
        fft_car_first <= word[35];
        fft_car_last <= word[34];
        fft_car_i <= word[33:17];
        fft_car_q <= word[16:0];
        fft_car_valid <= 1'b1;
        last_drive_cycle = cycle;
        carriers_sent++;
        if (word[34]) symbols_sent++;
        queue_head++;
      end
    end
  end

endmodule
