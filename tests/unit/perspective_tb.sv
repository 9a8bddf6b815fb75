module perspective_tb;

  localparam int INTERVAL = pte_pkg::POINT_INTERVAL;
  localparam int LATENCY = 12;
  localparam int X_READ = 5;
  localparam int Y_READ = 6;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                in_valid;
  logic signed [25:0]  qx;
  logic signed [25:0]  qy;
  logic signed [25:0]  qz;
  logic [15:0]         rho;
  logic [9:0]          iref;
  logic [5:0]          pw;
  logic [15:0]         fx;
  logic [15:0]         fy;
  logic [15:0]         cx;
  logic [15:0]         cy;
  logic [15:0]         min_depth;
  logic [2:0]          lane_id;
  logic                out_valid;
  logic                point_ok;
  logic signed [15:0]  xn;
  logic signed [15:0]  yn;
  logic [15:0]         iz;
  logic [7:0]          col;
  logic [3:0]          lrow;
  logic [3:0]          ax;
  logic [3:0]          ay;
  logic [9:0]          iref_out;
  logic [5:0]          pw_out;

  pte_perspective dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .qx(qx),
    .qy(qy),
    .qz(qz),
    .rho(rho),
    .iref(iref),
    .pw(pw),
    .fx(fx),
    .fy(fy),
    .cx(cx),
    .cy(cy),
    .min_depth(min_depth),
    .lane_id(lane_id),
    .out_valid(out_valid),
    .point_ok(point_ok),
    .xn(xn),
    .yn(yn),
    .iz(iz),
    .col(col),
    .lrow(lrow),
    .ax(ax),
    .ay(ay),
    .iref_out(iref_out),
    .pw_out(pw_out)
  );

  always #5 clk = ~clk;

  // expected outputs in issue order
  typedef struct packed {
    logic        ok;
    logic [15:0] xn;
    logic [15:0] yn;
    logic [15:0] iz;
    logic [7:0]  col;
    logic [3:0]  lrow;
    logic [3:0]  ax;
    logic [3:0]  ay;
    logic [9:0]  iref;
    logic [5:0]  pw;
  } result_t;

  result_t expected[$];
  longint  due[$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      issued = 0;
  int      valid_points = 0;
  result_t got;

  assign got = {point_ok, xn, yn, iz, col, lrow, ax, ay, iref_out, pw_out};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // q_x and q_y are offered only in the cycle that the projection promises
  logic [25:0] x_at[longint];
  logic [25:0] y_at[longint];

  always @(posedge clk) begin
    #1;
    qx = x_at.exists(cycle) ? x_at[cycle] : 26'($urandom);
    qy = y_at.exists(cycle) ? y_at[cycle] : 26'($urandom);
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (due.size() == 0 || due[0] != cycle) begin
        $display("FAIL out_valid at cycle %0d not expected", cycle);
        errors++;
      end else begin
        if (got !== expected[0]) begin
          if (errors < 20) begin
            $display("FAIL point %0d: got ok %b xn %h yn %h iz %h col %h lrow %h ax %h ay %h iref %h pw %h",
                     checked, got.ok, got.xn, got.yn, got.iz, got.col, got.lrow, got.ax, got.ay, got.iref, got.pw);
            $display("     expected ok %b xn %h yn %h iz %h col %h lrow %h ax %h ay %h iref %h pw %h",
                     expected[0].ok, expected[0].xn, expected[0].yn, expected[0].iz, expected[0].col,
                     expected[0].lrow, expected[0].ax, expected[0].ay, expected[0].iref, expected[0].pw);
          end
          errors++;
        end
        valid_points += int'(expected[0].ok);
        checked++;
        void'(expected.pop_front());
        void'(due.pop_front());
      end
    end else if (rst_n && due.size() != 0 && due[0] < cycle) begin
      $display("FAIL out_valid missing at cycle %0d", due[0]);
      errors++;
      void'(expected.pop_front());
      void'(due.pop_front());
    end
  end

  initial begin
    string       path;
    int          fd;
    int          count;
    string       kind;
    result_t     row;
    logic        want_ok;
    logic [15:0] want_xn;
    logic [15:0] want_yn;
    logic [15:0] want_iz;
    logic [7:0]  want_col;
    logic [3:0]  want_lrow;
    logic [3:0]  want_ax;
    logic [3:0]  want_ay;
    logic [25:0] point_x;
    logic [25:0] point_y;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst_n = 1'b0;
    in_valid = 1'b0;
    {qz, rho, iref, pw} = '0;
    {fx, fy, cx, cy, min_depth, lane_id} = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "P") begin
        // drain, then new parameters
        repeat (LATENCY + 2) @(posedge clk);
        #1;
        count = $fscanf(fd, "%h %h %h %h %h %h", fx, fy, cx, cy, min_depth, lane_id);
        if (count != 6) begin
          $fatal(1, "bad parameter line");
        end
      end else if (kind == "V") begin
        count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", point_x, point_y, qz, rho, iref, pw,
                        want_ok, want_xn, want_yn, want_iz, want_col, want_lrow, want_ax, want_ay);
        if (count != 14) begin
          $fatal(1, "bad vector line %0d", issued);
        end
        row = {want_ok, want_xn, want_yn, want_iz, want_col, want_lrow, want_ax, want_ay, iref, pw};
        expected.push_back(row);
        due.push_back(cycle + longint'(LATENCY));
        issued++;
        x_at[cycle + X_READ] = point_x;
        y_at[cycle + Y_READ] = point_y;
        in_valid = 1'b1;
        @(posedge clk);
        #1;
        in_valid = 1'b0;

        // the inputs are not held by the caller
        qz = 26'($urandom);
        rho = 16'($urandom);
        iref = 10'($urandom);
        pw = 6'($urandom);
        repeat (INTERVAL - 1 + (issued % 7 == 0 ? $urandom_range(0, 5) : 0)) @(posedge clk);
        #1;
      end else begin
        $fatal(1, "bad vector kind %s", kind);
      end
    end
    $fclose(fd);
    repeat (LATENCY + 4) @(posedge clk);

    if (due.size() != 0) begin
      $display("FAIL %0d results never arrived", due.size());
      errors++;
    end
    $display("perspective: %0d points (%0d valid), %0d checked, %0d mismatches, latency %0d",
             issued, valid_points, checked, errors, LATENCY);
    if (errors == 0 && checked == issued && issued > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "perspective mismatch");
    end
    $finish;
  end

endmodule
