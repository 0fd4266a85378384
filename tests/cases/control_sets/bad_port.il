# Flip-flops before mapping, for scripts/small_control_sets.py

autoidx 1

module \cs

  cell $_DFF_PP0_ \a
    connect \C \clk
    connect \R \rst
    connect \D \d
    connect \Q \q
  end

  cell $_DFFE_PP_ \b
    connect \C \clk
    connect \D \d
    connect \Q \q
  end

end
