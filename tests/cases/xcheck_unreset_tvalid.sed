s/^      m_axis_tvalid <= 1'b0;$/      m_axis_tvalid <= m_axis_tvalid;/
