// Included into mbc_pair_tb's module body.

  // SOURCE RULE
  // A reference source under the rule holds the first beat of its row k
  // until the neighbour on each side has delivered every halo beat of rows
  // up to k + lead - 1. Beats after the first of a row wait only on ready.
  // The fetch unit serves the stripes of a row west to east, so the west
  // neighbour leads by the bound and the east neighbour by one row less.
  // Across the seam the two leads must not add up to more than one row,
  // since each copy would then hold the row that the other waits for.
  localparam int BASE_LEAD = 1;                 // rows
  localparam int GRADE_LEAD = 2;
  localparam int SEAM_DELAY = 32;               // cycles

  typedef enum int {EVERY_ROW, BAND_INSIDE, ONE_ROW, FRAME_END} rule_rows_t;

  int          rule_lead [2][2] = '{'{0, 0}, '{0, 0}};  // [copy][side], toward the west and the east neighbour
  logic [1:0]  rule_references = 2'b00;         // bit 0 reference A, bit 1 reference B
  rule_rows_t  rule_rows = EVERY_ROW;
  int          rule_row = 0;                    // running row of ONE_ROW
  int          rule_held [2] = '{0, 0};         // cycles in which the rule held a source of each copy
  int          seam_rows [2][SEAM_DELAY];       // rows crossed toward each copy, newest first

  // The seam halo cannot be seen at the pins, so it is counted from the
  // other copy's references. A row of the west copy has crossed once its
  // last eight beats are in, a row of the east copy once its first eight
  // are. The count is used SEAM_DELAY cycles late, by which time those
  // halo beats have passed the link.
  always_ff @(posedge clk)
    for (int copy = 0; copy < 2; copy++) begin
      for (int age = SEAM_DELAY - 1; age > 0; age--)
        seam_rows[copy][age] <= seam_rows[copy][age - 1];
      seam_rows[copy][0] <= (smallest(refa_at[1 - copy], refb_at[1 - copy]) + (copy == 0 ? 152 : 0)) / 160;
    end

  // The outer neighbour sends a frame's halo only after our reference A sof
  // of that frame, so a wait on the outer halo ends at the frame's last row
  // and holds nothing at the frame's first row. Before the first lock a
  // copy holds its halo inputs until its own reference sof, so row 0 waits
  // on neither side.
  always_comb begin
    automatic int frame_rows = largest(ref_frame / 160, 1);
    for (int copy = 0; copy < 2; copy++) begin
      automatic int delivered [2];
      automatic int limits [2] = '{NEVER, NEVER};
      delivered[copy] = halo_in_index[copy] / 32;
      delivered[1 - copy] = seam_rows[copy][SEAM_DELAY - 1];
      for (int reference = 0; reference < 2; reference++) begin
        automatic int at = (reference == 0) ? refa_at[copy] : refb_at[copy];
        automatic int next_row = (at + 159) / 160;
        for (int row = next_row + 1; row >= next_row; row--)
          if (rule_references[reference]
              && (rule_rows == EVERY_ROW
                  || (rule_rows == BAND_INSIDE && row % band_rows != 0 && row % band_rows < band_rows - 2)
                  || (rule_rows == ONE_ROW && row == rule_row)
                  || (rule_rows == FRAME_END && row % frame_rows >= frame_rows - 2)))
            for (int side = 0; side < 2; side++) begin
              automatic int needed = row + rule_lead[copy][side];
              if (row % frame_rows == 0 && (side == copy || row == 0))
                needed = smallest(needed, row);
              if (side == copy)
                needed = smallest(smallest(needed, (row / frame_rows + 1) * frame_rows), halo_end[copy] / 32);
              else
                needed = smallest(needed, ref_end[1 - copy] / 160);
              if (!copy_config[copy][1 + side] && delivered[side] < needed)
                limits[reference] = row * 160;
            end
      end
      refa_wait[copy] = limits[0];
      refb_wait[copy] = limits[1];
    end
  end

  always_ff @(posedge clk)
    for (int copy = 0; copy < 2; copy++)
      if (rst_n && (refa_at[copy] == refa_wait[copy] || refb_at[copy] == refb_wait[copy]))
        rule_held[copy] <= rule_held[copy] + 1;

  task automatic check_rule_held(input logic [1:0] copies);
    $display("the source rule held the west copy for %0d cycles and the east copy for %0d", rule_held[0],
             rule_held[1]);
    for (int copy = 0; copy < 2; copy++)
      if (copies[copy] && rule_held[copy] == 0)
        fail($sformatf("bench: the source rule never held a source of copy %0d", copy));
  endtask

  // RULE RUNS
  // The outer halo runs with long gaps, so that the halo and not the row
  // release decides when a source under the rule may go on. ONE_ROW holds
  // reference A alone, at the first row of the third repeat.
  task automatic run_rule(input string name, input int repeats, input rule_rows_t rows, input int west_leads [2],
                          input int east_leads [2], input logic [1:0] held);
    automatic status_t locked = '{frame_locked: 1'b1, default: 1'b0};
    load_case(name);
    plan(0, repeats);
    plan(1, repeats);
    gap_percent = 10;
    halo_lag_percent = '{60, 60};
    check_latency = 1'b1;
    for (int copy = 0; copy < 2; copy++)
      rule_lead[copy] = '{west_leads[copy], east_leads[copy]};
    rule_rows = rows;
    rule_row = 2 * ref_frame / 160;
    rule_references = (rows == ONE_ROW) ? 2'b01 : 2'b11;
    bring_up();

    wait_for_outputs(600, 600);
    read_copies("under the source rule", locked, locked);
    finish_run();
    check_rule_held(held);
  endtask

  // LATE FIRST BEAT
  task automatic hold_first_beat(input int copy, input int row, input int cycles);
    refa_stop[copy] = row * 160;
    while (g_copy_index(copy, 0) < row * 160)
      @(negedge clk);
    wait_cycles(cycles);
    refa_stop[copy] = NEVER;
  endtask

  task automatic run_late_first();
    load_case("pair_extremes");
    plan(0, 2);
    plan(1, 2);
    gap_percent = 10;
    check_latency = 1'b1;
    bring_up();
    fork
      finish_run();
      begin
        hold_first_beat(1, 5, 3000);
        hold_first_beat(0, band_rows + 5, 3000);
      end
    join
  endtask

  // LEADS
  // Leads of the west and the east copy toward one side
  int base_lead [2] = '{BASE_LEAD, BASE_LEAD};
  int base_trail [2] = '{1 - BASE_LEAD, 1 - BASE_LEAD};
  int grade_lead [2] = '{GRADE_LEAD, GRADE_LEAD};
  int grade_trail [2] = '{1 - GRADE_LEAD, 1 - GRADE_LEAD};
  int grade_seam_lead [2] = '{BASE_LEAD, GRADE_LEAD};

  // DISPATCH
  // Names ending in _2 exceed the base bound and run only on the grade.
  task automatic live_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "live_band":         run_rule("pair_extremes", 2, BAND_INSIDE, base_lead, base_trail, 2'b11);
      "live_band_east":    run_rule("pair_extremes", 2, BAND_INSIDE, base_trail, base_lead, 2'b11);
      "live_band_start":   run_rule("pair_extremes", 3, ONE_ROW, base_lead, base_trail, 2'b10);
      "live_frame_end":    run_rule("pair_extremes", 2, FRAME_END, base_lead, base_trail, 2'b11);
      "live_edges":        run_rule("pair_default", 3, EVERY_ROW, base_lead, base_trail, 2'b11);
      "live_late_first":   run_late_first();
      "live_band_2":       run_rule("pair_extremes", 2, BAND_INSIDE, grade_seam_lead, grade_trail, 2'b11);
      "live_band_chain_2": run_rule("pair_extremes", 2, BAND_INSIDE, grade_lead, grade_trail, 2'b11);
      "live_band_start_2": run_rule("pair_extremes", 3, ONE_ROW, grade_lead, grade_trail, 2'b10);
      "live_frame_end_2":  run_rule("pair_extremes", 2, FRAME_END, grade_lead, grade_trail, 2'b11);
      "live_edges_2":      run_rule("pair_default", 3, EVERY_ROW, grade_lead, grade_trail, 2'b11);
      default:             known = 1'b0;
    endcase
  endtask
