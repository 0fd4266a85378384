# Flip-flops before mapping, for scripts/small_control_sets.py

autoidx 1

module \cs

  cell $_DFF_PP0_ \base_async[0]
    connect \C \clk
    connect \R \rst
    connect \D \d [0]
    connect \Q \q [0]
  end

  cell $_DFF_PP0_ \base_async[1]
    connect \C \clk
    connect \R \rst
    connect \D \d [1]
    connect \Q \q [1]
  end

  cell $_DFF_PP0_ \base_async[2]
    connect \C \clk
    connect \R \rst
    connect \D \d [2]
    connect \Q \q [2]
  end

  cell $_DFF_PP0_ \base_async[3]
    connect \C \clk
    connect \R \rst
    connect \D \d [3]
    connect \Q \q [3]
  end

  cell $_DFF_PP0_ \base_async[4]
    connect \C \clk
    connect \R \rst
    connect \D \d [4]
    connect \Q \q [4]
  end

  cell $_DFFE_PP0P_ \lone_enable
    connect \C \clk
    connect \R \rst
    connect \E \en_a
    connect \D \d [5]
    connect \Q \q [5]
  end

  cell $_DFFE_PP0P_ \wide_enable[0]
    connect \C \clk
    connect \R \rst
    connect \E \en_b
    connect \D \d [6]
    connect \Q \q [6]
  end

  cell $_DFFE_PP0P_ \wide_enable[1]
    connect \C \clk
    connect \R \rst
    connect \E \en_b
    connect \D \d [7]
    connect \Q \q [7]
  end

  cell $_DFFE_PP0P_ \wide_enable[2]
    connect \C \clk
    connect \R \rst
    connect \E \en_b
    connect \D \d [8]
    connect \Q \q [8]
  end

  cell $_DFFE_PP0P_ \wide_enable[3]
    connect \C \clk
    connect \R \rst
    connect \E \en_b
    connect \D \d [9]
    connect \Q \q [9]
  end

  cell $_DFF_P_ $plain$0
    connect \C \clk
    connect \D \d [10]
    connect \Q \q [10]
  end

  cell $_DFF_P_ $plain$1
    connect \C \clk
    connect \D \d [11]
    connect \Q \q [11]
  end

  cell $_DFF_P_ $plain$2
    connect \C \clk
    connect \D \d [12]
    connect \Q \q [12]
  end

  cell $_SDFF_PP0_ \lone_clear
    connect \C \clk
    connect \R \clear
    connect \D \d [13]
    connect \Q \q [13]
  end

  cell $_SDFFE_PP0P_ \other_clock
    connect \C \clk2
    connect \R \clear
    connect \E \en_a
    connect \D \d [14]
    connect \Q \q [14]
  end

end
