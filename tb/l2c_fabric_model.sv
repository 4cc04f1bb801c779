// Memory fabric model with line memory behind the fill and writeback channels
module l2c_fabric_model
  import l2c_pkg::*;
  import l2c_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         fill_valid,
  output logic [39:6]  fill_addr,
  output beat_t        fill_data,
  input  logic         fill_credit,

  input  logic         wb_valid,
  input  logic         wb_op,
  input  logic [39:6]  wb_addr,
  input  logic [1:0]   wb_sector,
  input  beat_t        wb_data,
  output logic         wb_credit,

  // read latency in cycles, and the longest delay of a returned wb credit
  input  int           latency_min,
  input  int           latency_max,
  input  int           credit_delay_max,
  input  bit           credit_hold,
  input  bit           out_of_order,

  output int           errors
);

  typedef struct {
    logic [39:7] line;
    longint      due;
    line_t       data;
  } fill_job_t;

  line_t memory [logic [39:7]];
  fill_job_t jobs [$];
  longint credit_due [$];
  longint cycle;
  random_source source;
  random_source pattern_source;

  // credit counters of both sides
  int fill_credits;
  int slice_credits;

  // line in flight on the fill channel
  bit second_beat;
  fill_job_t sending;

  initial begin
    source = new(64'hfab1c);
    pattern_source = new(64'd0);
    cycle = 0;
    errors = 0;
    fill_credits = FILL_CREDITS;
    slice_credits = WB_CREDITS;
    second_beat = 0;
    fill_valid = 0;
    fill_addr = '0;
    fill_data = '0;
    wb_credit = 0;
  end

  function automatic void reseed(input logic [63:0] run_seed);
    source = new(mix64(run_seed ^ 64'hfab1c));
  endfunction

  function automatic line_t read_line(input logic [39:7] line);
    if (memory.exists(line))
      return memory[line];
    return pattern_source.memory_pattern(line);
  endfunction

  function automatic void preset_line(input logic [39:7] line, input line_t data);
    memory[line] = data;
  endfunction

  function automatic bit read_pending(input logic [39:7] line);
    foreach (jobs[j])
      if (jobs[j].line == line)
        return 1;
    return second_beat && sending.line == line;
  endfunction

  function automatic bit idle();
    return jobs.size() == 0 && !second_beat && credit_due.size() == 0 && !wb_credit && !fill_valid;
  endfunction

  function automatic void complain(input string text);
    errors++;
    $display("ERROR cycle %0d fabric: %s", cycle, text);
  endfunction

  task automatic take_request();
    fill_job_t job;
    logic [39:7] line;
    int sector;
    line_t image;
    line = wb_addr[39:7];

    if (slice_credits == 0)
      complain($sformatf("wb_valid with no memory request credit (addr %h)", {wb_addr, 6'b0}));
    else
      slice_credits--;

    if (wb_op == WB_READ) begin
      if (wb_sector != 2'b00)
        complain($sformatf("line read with wb_sector %b", wb_sector));
      if (wb_addr[6])
        complain($sformatf("line read with wb_addr[6] set (addr %h)", {wb_addr, 6'b0}));
      if (wb_data != '0)
        complain("line read with nonzero wb_data");
      if (read_pending(line))
        complain($sformatf("second read of line %h while one is outstanding", {line, 7'b0}));
      job.line = line;
      job.due = cycle + source.range(latency_min, latency_max);
      job.data = read_line(line);
      jobs.push_back(job);
    end else begin
      if (!$onehot(wb_sector))
        complain($sformatf("sector write with wb_sector %b", wb_sector));
      if (read_pending(line))
        complain($sformatf("write of line %h after its read went out", {line, 7'b0}));
      sector = 2 * int'(wb_addr[6]) + (wb_sector == 2'b10 ? 1 : 0);
      image = read_line(line);
      image[256*sector +: 256] = wb_data[256*(sector % 2) +: 256];
      memory[line] = image;
    end

    credit_due.push_back(cycle + source.range(0, credit_delay_max));
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // the fabric takes the same reset and drops earlier reads and credits
      jobs.delete();
      credit_due.delete();
      fill_credits = FILL_CREDITS;
      slice_credits = WB_CREDITS;
      second_beat = 0;
      fill_valid <= 0;
      wb_credit <= 0;
    end else begin

      // slice side
      if (fill_credit) begin
        fill_credits++;
        if (fill_credits > FILL_CREDITS)
          complain("fill_credit returned with no fill beat to answer");
      end
      if (wb_valid)
        take_request();
      if (wb_credit)
        slice_credits++;

      // fill beats, two per line back to back
      fill_valid <= 0;
      if (second_beat) begin
        fill_valid <= 1;
        fill_addr <= {sending.line, 1'b1};
        fill_data <= sending.data[LINE_W-1:BEAT_W];
        fill_credits--;
        second_beat = 0;
      end else if (fill_credits >= 2) begin
        int pick;
        int ready_count;
        pick = -1;
        ready_count = 0;
        if (out_of_order) begin
          foreach (jobs[j])
            if (jobs[j].due <= cycle) begin
              ready_count++;
              if (source.below(ready_count) == 0)
                pick = j;
            end
        end else if (jobs.size() > 0 && jobs[0].due <= cycle) begin
          pick = 0;
        end
        if (pick >= 0) begin
          sending = jobs[pick];
          jobs.delete(pick);
          fill_valid <= 1;
          fill_addr <= {sending.line, 1'b0};
          fill_data <= sending.data[BEAT_W-1:0];
          fill_credits--;
          second_beat = 1;
        end
      end

      // returned memory request credits, one pulse per cycle at most
      wb_credit <= 0;
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        wb_credit <= 1;
      end
    end
  end

endmodule
